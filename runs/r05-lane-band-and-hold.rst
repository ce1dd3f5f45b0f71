========================================================
r05: lane band, scan chains by clock leaf, hold by cause
========================================================

Run r05 rebuilt the layout in the frozen outline from the synthesized
netlist of r04 (the RTL is unchanged) to take out two things that r04 left:
global routing over its adjusted capacity in the lane array, and 3,309 hold
buffers, about 8% of the cells. It ends at commit 4539471 for the layout;
the sign-off runs are listed at the end.

Global routing
==============

In r04 the lanes stood in a narrow array of 56 x 35 um in the middle of the
south band, and the window's ring words settled on both sides of it. Every
50-bit ring word reaches its lane, so about 1,600 wires and the 400 bits of
the held left words crossed the array's two short edges, on the horizontal
layers M2, M4 and M6. The congestion markers lay in two vertical lines on
those edges (``runs/r04-units.png``, red), while M3, M5 and M7 were 13 to
21% used:

.. code-block:: text

   r04  [INFO GRT-9010] 929 gcell edges exceed the adjusted capacity by 943 tracks; all have free tracks.
   r04  (after repair) 164 gcell edges exceed the adjusted capacity by 169 tracks; all have free tracks.

Two attempts did not help and were dropped. Full-height lane columns with
the lanes alone (1.6 um a lane) left 176 edges over, since the same words
still crossed the same edges. Lane columns that also held each lane's ring
words, their multiplexers and the held left words overflowed 1,089 edges:
the ring's shift to the neighbour two columns away and the costs' way to
the group stage crowded the band's top, and the window's own wiring grew
from 41 to 146 mm.

The fix lays the lanes as a band, 5.4 um a lane and 13.7 um high, across
the whole width between the input and output units, halfway up the free
rows. The ring words settle above and below it and enter their lanes over
its long edges on the vertical layers (``runs/r05-units.png``). The
histogram's strip now runs under the gap between the SRAM rows, so it is as
shallow as the front ends' strips, the root gates' region shrank to 8 x
2.16 um, and the placement regions are removed after global placement, so
that repair and hold buffers are placed beside their loads.

.. code-block:: text

   r05  [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   r05  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   r05  (after repair) no edge over the adjusted capacity: the route stored no congestion markers

.. list-table::
   :header-rows: 1

   * - Global route
     - r04
     - r05
   * - edges over the adjusted capacity, first route
     - 929 (943 tracks)
     - 3 (3 tracks)
   * - edges over, after repair and rerouting
     - 164 (169 tracks)
     - 0
   * - wire length at global route
     - 530 mm
     - 490 mm
   * - wire length routed (sign-off)
     - 429 mm
     - 394 mm

Hold buffers
============

``flow/hold_report.tcl`` now writes ``hold_buffers.txt`` after the clock
tree, global routing and the final stage. It follows each hold buffer's
chain to the pin it feeds and to the path through it, and counts it as a
scan-in hop (it ends on a scan input or a lockup latch), the window's
rotation (window register to window register), a port path, an SRAM pin or
other, with the clock branches at both ends. For r04 it was run on the
global route database of r04, rebuilt from commit de25200, whose figures
equal r04's.

.. list-table::
   :header-rows: 1

   * - Class
     - r04
     - r05
   * - scan-in hops
     - 2,008 (1,948 between two leaves)
     - 189
   * - window rotation
     - 120
     - 161
   * - port paths
     - 156
     - 115
   * - SRAM pins
     - 610
     - 564
   * - other
     - 415
     - 272
   * - total
     - 3,309 (2,388 after the tree, 921 after global routing)
     - 1,301 (860 and 441)

No buffer in r04 sat on a hop between two flops of one leaf net. The scan
chains were stitched by location before the tree existed, so most hops ran
between leaves, and each hop with no logic in it took buffers for the skew
between its leaves, 744 of them in the front ends' branch and 528 in the
window's. The chains are now stitched again after the tree, inside each
stretch between lockup latches, one leaf at a time. The hold repair margin
was 10 ps against a gap of 2.2 ps between the estimate at global routing
and sign-off in r04, and is now 4 ps, with the ECO stage behind it.

Three things went wrong on the way and were fixed before the layout was
signed off:

- The first restitch moved a repeater that led to a lockup latch but also
  drove logic. The final netlist's proof found the difference
  (not equivalent at ``m_axis_rpt_tdata[56]``), and the idle-power check's
  workload saw a wrong map word. The new last flop of a stretch now drives
  the latch directly and the scan output through a buffer of its own.
- On the new layout the equivalence checker gave no answer on the placed
  and final netlists. It proved both in about 10 seconds once its copy of
  the netlist tied the scan inputs to 0, which scan_en at 0 already implies.
- The SRAM clock buffers could hang on a root gate's own output. Three
  right line SRAMs did, the wire to their channel loaded the whole
  front-end branch, and the register arrival spread to 118 ps at SS. Five
  scan-port registers then lay 80 ps from the mean arrival, and the
  sign-off's clocks check failed (limit 47 ps). The SRAMs now hang at the
  first buffer below the gate or deeper, and the chain ends take the leaf
  whose arrival is nearest the mean. The spread fell to 42 ps.

The SRAM class stays large, because the abstract SRAM views ask for a long
hold time at every input pin, which only delay on each input can meet. The
window class grew by 41,
because the ring words now sit above and below the band in place of beside
it. Neither has a cause in the flow that this run changed.

Sign-off
========

The layout checks (``--only`` every check but those of the bench,
coverage, mutants, gate-level simulation, faults, rebuilt views and the
record) passed on this layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  drc          3 of 3 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 904 s
   SIGNOFF PARTIAL dismon (not signed off): 22 passed; not applicable: frozen, antenna; not run: design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack at SS
     - +87.1 ps
     - +59.9 ps
   * - hold slack at FF
     - +7.6 ps
     - +5.8 ps
   * - port register skew at SS
     - 29.9 ps
     - 14.2 ps
   * - clock skew
     - 52.1 ps
     - 51.2 ps
   * - placed standard cells
     - 42,142
     - 39,546
   * - cell area
     - 7,842 um2
     - 7,615 um2
   * - static IR drop, VDD
     - 1.39%
     - 1.39%
   * - power (workload)
     - 71.8 mW
     - 70.5 mW

Setup lost 27 ps. The worst path is inside the group stage
(``group.prefix_a`` to ``group.prefix_b``), as in r04, and the hold repair
margin that came down is not on it. The own checks passed on the final
netlist (idle power 6.5% of full load, 98.8% of flops gated, 3.5% SLVT,
54.6% utilization at the start of placement, 16 chains shifted through).
DRC draws
=========

The drc check runs the deck on 65 of the die's 322 windows of about 10 um a
draw, and its report names no window. Nine more draws ran on the same final
GDS (``--seed 2`` to ``10``, each ``-j 3`` with its own ``--out``, three
side by side, 12 to 13 minutes each), and every one passed:

.. code-block:: text

   --seed 2 ... 10: PASS  drc          3 of 3 items passed, 708 to 765 s

Which windows a draw took was read from the window GDS files that it leaves
in its folder (``scripts/drc_windows.py``, which takes a window to be the
grid cell that holds most of its short shapes; two windows of the default
draw were unsure by that rule). The draws are not uniform: they take the
standard-cell band below the SRAM row again and again and the windows over
the SRAMs and the gap between them rarely.

.. code-block:: text

   build/signoff/r05/drc: 65 windows, 65 distinct, 2 unsure, 65 not drawn before, 65 of 322 so far
   build/signoff/drc-s2/drc: ... 45 not drawn before, 110 of 322 so far
   build/signoff/drc-s4/drc: ... 22 not drawn before, 156 of 322 so far
   build/signoff/drc-s7/drc: ... 6 not drawn before, 174 of 322 so far
   build/signoff/drc-s10/drc: ... 3 not drawn before, 195 of 322 so far
   checked 195 of 322 windows (61%); not drawn: 127
   ........#..............      north edge (SRAM row)
   #..#............#..##..
   ...#...##.##.#...##....
   ......###.......###..#.
   ##...##........#####.#.
   ...#.....#.#..#######..
   #.....#..#...#.#######.
   .#..###.........######.
   ####..#.##############.
   #######################      standard-cell band
   #######################
   #######################
   #######################
   ###.###################      south edge

No violation was found in any draw. 127 windows, nearly all over the SRAMs,
where only the block's routing and power straps lie, were never drawn and
are unchecked. The last three draws added 21 windows between them, so
further draws were not run.

From a clean checkout
=====================

A fresh clone of commit 6f708f8, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` at 4 threads in 40 minutes: every
stage from synthesis to GDS and the hand-off views, the final netlist's
proof (equivalent), the whole sign-off in both modes with the 20 planted
faults and the 9 rebuilt views, and the own checks. Its final DEF is byte
for byte the one of the runs above. ``runs/signoff.csv`` comes from this
run. The lock check had no locked copy beside that folder and did not apply
there; in the project's checkout it passes.

.. code-block:: text

   PASS  faults       20 of 20 items passed, 372 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dismon: 29 passed; not applicable: lock, frozen, antenna, levels, record
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.609 against 24.819 mW; SS corner, extracted parasitics)
   own checks passed

Coverage is 100% of lines and 99.7% of branches, and the mutant draw
catches 27 of 30 and 20 of 20 (survivors 4, 12 and 27, see the
verification plan).

