==========================================
r10: release 2.0, the grade's release run
==========================================

Run r09 signed off the 1.2 GHz grade. This record adds what its release
still lacked: a planted fault for review finding G4, ten DRC draws on the
grade's layout, standard-cell power with the workload timed at 833 ps, an
analysis of the hold buffers on the SRAM paths, and the release runs. The
layout is r09's, which the release run rebuilt with the same figures and views. Nothing in it
changed.

.. image:: r09-grade-routed.png
   :width: 600

Planted fault for G4
====================

Finding G4 is fixed by holding the buffer at every functional port
(run r09, attempt 3). The new fault ``report_ready_port_unbuffered``
takes the buffer of ``m_axis_rpt_tready`` out of the grade's final netlist
and DEF and wires the port to the report FIFO's two gates, as repair had
left it in attempt 2 (``grade1200/faults/remove_port_buffer.py``). The
merged net is left unrouted. A faults run with this fault alone:

.. code-block:: text

   remove_port_buffer: port_buffer3834 taken out of the DEF, m_axis_rpt_tready drives 2 pins
   PASS  faults       1 of 1 items passed, 409 s
   report_ready_port_unbuffered: caught by electrical:port_buffers: 1 ports meet logic
     with no buffer or pad between: m_axis_rpt_tready

Endpoint groups of ``layout_of_941_ps``
=======================================

The fault ``layout_of_941_ps`` times release 1.1's final layout at
833 ps. Its faults run in r09 failed 112 of 26,546 setup endpoints at SS.
Grouped by register name (the sign-off's endpoint slacks of that run,
``timing/func/SS`` in the fault's folder), they are exactly the ten groups
that the timing plan of the block specification predicts to fail:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Endpoints failing
     - Worst slack (ps)
     - Finding
   * - ``sequencer.clockgate``
     - 1
     - -50.9
     - G2, G3
   * - ``group.prefix_b[*][*]``
     - 50
     - -48.1
     - G5
   * - ``group.suffix_b[*][*]``
     - 54
     - -45.5
     - G5
   * - ``sequencer.slot_cycle``
     - 1
     - -32.6
     - G1
   * - ``sequencer.credits[*]``
     - 1
     - -28.9
     - G1
   * - ``output_unit.rpt_count[*]``
     - 1
     - -28.1
     - G4
   * - ``output_unit.rpt_committed[*]``
     - 1
     - -12.9
     - G1, G4
   * - ``group.index_b[*]``
     - 1
     - -12.1
     - G1
   * - ``output_unit.rpt_room``
     - 1
     - -5.3
     - G1, G4
   * - ``sequencer.tick[*]``
     - 1
     - -1.0
     - G1

So the fault stands for G1 to G3 through the sequencer's gate, slot and
credit paths and the report FIFO's paths, and for G5 through group B,
which ``group_without_slvt`` also covers alone.

DRC draws on the grade's layout
===============================

The sign-off checks DRC on a draw of 65 of the die's 322 windows (23 x 14
windows of 9.61 x 9.95 um), and run r09 ran the default draw only. The
drc check was run alone on the grade's configuration with the default draw and
``--seed 2`` to ``10``, the draws that run r06 ran on release 1.0 (``signoff
run signoff/dismon_1200.toml --only drc -j 3 --seed N --out ...``, three at
a time). Every draw passed:

.. code-block:: text

   default:    PASS  drc          3 of 3 items passed, 1173 s
   --seed 2:   PASS  drc          3 of 3 items passed, 1252 s
   --seed 3 ... 10: PASS  drc     3 of 3 items passed, 1018 to 1235 s

``scripts/drc_windows.py`` matched each draw's window GDS files to the
window grid and, with ``--def`` and the cells' LEFs, counted what the
windows hold. Together the ten draws took 196 windows (61%), one more than
on release 1.0's layout. The first four took 159, and the last six only
37 more, so further draws would add little:

.. code-block:: text

   checked 196 of 322 windows (61%); not drawn: 126
   ........#..............
   #..#...............##..
   ...#...##.##.#..###....
   ......###.......####.#.
   ##...#.........#####.#.
   ...#.....#.#..#######..
   #.....#..#...#.######..
   .#..###.........######.
   ####.#################.
   #######################
   #######################
   #######################
   #######################
   ###.###################
   windows at least half over an SRAM: 92, drawn 21
   windows over the 7 channels between SRAMs: 77, drawn 34
   densest tenth of the other windows (cell density 0.64 to 0.74): 23, drawn 23

In the map (north up) ``S`` is a window at least half over an SRAM, ``C``
one over a channel between two SRAMs, and ``D`` one of the densest tenth
of the others by standard-cell area. Lower case marks a window that no
draw took:

.. code-block:: text

   .sscscssCscsscscccccscs
   #ssCscsscscsscsscccCScs
   .ssCscsSCsCSsCssCCCcscs
   .sscscSSCscsscssCCCCsCs
   #SscsCsscscsscsSCCCCcCc
   .ssCscsscScSscSS#####..
   #sscscSscScssCsS#####..
   .SscSCSscscsscss#D####.
   #SCCsCCCCSCCSCS##DDDDD.
   DD#####DDDD#DDD##DD##D#
   #D################D####
   #D#####################
   #D#####################
   ###.###################

The draws weight windows by their signal wiring, so they favour the
standard-cell band below the SRAMs. The five window rows there (cell
density 0.46 to 0.63 outside the SRAMs) were drawn in 114 of 115 windows,
and every window of the densest tenth was drawn. The channels between the
SRAMs carry the SRAMs' pins and their hold buffers: 34 of their 77 windows
were drawn, at least one in each of the seven channels. Of the 92 windows
over the SRAMs, 21 were drawn. The SRAMs are black boxes with no layout,
so those windows hold only the straps and the wires above the macros. Of
the 126 windows that were never drawn, 123 lie in the SRAM band (window
rows 6 to 13), and the grade's DRC below the SRAMs' pins rests on the
drawn ones alone.

Power with the workload at 833 ps
=================================

The bench takes its clock period from ``+period_ns`` and runs by cycles,
so the same workload at 833 ps gives the same beats, words and reports
cycle for cycle, with each cycle 833 ps long. The idle power check
(``scripts/check_power.sh``) now passes the design's period to each of
its three runs (the workload run that finds the windows, and the busy and
idle activity runs), and fails when the bench reports another period. The
activity files then count the same toggles over windows 11.5% shorter. The
sign-off's own power check already ran the workload at 833 ps (79.6 mW at
TT for the whole run, r09). With ``POWER_CORNERS="TT FF"`` on the grade's
final netlist and the flow's SPEF:

.. code-block:: text

   windows: busy 229492 to 51405680 ps, idle 52766802 to 54432802 ps, clock 0.833 ns
   TT: standard cells busy 33.831 mW, idle 1.034 mW (3.1%), macros busy 26.923 mW, idle 1.031 mW
   FF: standard cells busy 44.320 mW, idle 1.247 mW (2.8%), macros busy 26.923 mW, idle 1.031 mW
   PASS check-power: idle standard-cell power 6.8% of full load, at most 15% (1.943 against
     28.386 mW; SS corner, extracted parasitics, clock 0.833 ns)

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - r09, workload at 941 ps
     - r10, workload at 833 ps
     - Ratio
   * - busy, SS
     - 25.31
     - 28.39
     - 1.12
   * - idle, SS
     - 1.93
     - 1.94
     - 1.01
   * - busy, TT
     - 30.05
     - 33.83
     - 1.13
   * - idle, TT
     - 1.01
     - 1.03
     - 1.02
   * - busy, FF
     - 39.35
     - 44.32
     - 1.13
   * - idle, FF
     - 1.22
     - 1.25
     - 1.02

The busy figures rose by 12 to 13%, close to the period ratio of 1.13,
because the switching part scales with the clock and leakage (1.0 mW at
SS) does not. Idle power is mostly leakage and the free-running clock of
the live logic, so it rose by 1 to 2%. The idle ratio at SS went from 7.6%
to 6.8%, because the busy figure grew more. A run with
``POWER_PERIOD_NS=0.8x3`` stopped with ``FAIL check-power: POWER_PERIOD_NS
'0.8x3' is not a period in ns``. The macros' figures come from the SRAMs'
abstract models, which give the same power at every corner and are
estimates. ``make grade-figures`` repeats these runs.

Hold buffers on the SRAM paths
==============================

The grade has 1,994 hold buffers against 1,325 in release 1.1, and the
SRAM class grew from 564 to 878. They were timed with
``scripts/sram_hold_paths.tcl`` on both final DEFs, one corner a session,
with each sign-off's extraction (``CORNER``, ``DESIGN_DEF``, ``SPEF``,
``SDC`` and ``OUT`` set for each run). Every one of them sits on a path
into a macro, and none on a read path. All were placed at the clock-tree
stage.

.. list-table::
   :header-rows: 1

   * - Macro
     - Address
     - Write data
     - Write enable
     - Chip enable
     - 2.0 (1.1)
   * - histogram bank 0
     - 28 (16)
     - 1 (9)
     - 5 (2)
     - 3 (2)
     - 37 (29)
   * - histogram bank 1
     - 40 (18)
     - 99 (42)
     - 3 (2)
     - 3 (3)
     - 145 (65)
   * - ``left_front.lines01``
     - 0 (0)
     - 346 (244)
     - 0 (0)
     - 1 (0)
     - 347 (244)
   * - ``right_front.lines01``
     - 16 (0)
     - 331 (226)
     - 1 (0)
     - 0 (0)
     - 348 (226)
   * - ``right_front.lines23``
     - 0
     - 0
     - 1 (0)
     - 0
     - 1 (0)

The launching registers are the front ends' ``line_word`` (696 buffers)
and the histogram's port and bump registers (182). There are about as many
chains as before (193 against 174), but each is longer. Typical paths at
SS and FF, with clock arrivals at the launching register and at the
macro's ``clk`` pin, and a hold requirement of 50 ps at every macro pin:

.. list-table::
   :header-rows: 1

   * - Path
     - Launch clock, SS / FF (ps)
     - Capture clock, SS / FF (ps)
     - Slack, SS / FF (ps)
     - Buffers
     - Slack without them, FF (ps, estimate)
   * - ``left_front.line_word[36]`` to ``lines01`` ``wd_in[100]``
     - 224.7 / 135.5
     - 259.2 / 161.3
     - 152.9 / 52.1
     - 6
     - -8.6
   * - ``right_front.line_word[13]`` to ``lines01`` ``wd_in[77]``
     - 219.8 / 129.5
     - 251.9 / 156.7
     - 196.2 / 67.0
     - 8
     - -38.3
   * - ``histogram.port_address[1][0]`` to bank 1 ``addr_in[0]``
     - 221.4 / 127.9
     - 282.7 / 162.9
     - 95.8 / 28.0
     - 5
     - -22.7
   * - ``histogram.port_we[0]`` to bank 0 ``we_in``
     - 224.0 / 128.3
     - 283.8 / 163.4
     - 109.1 / 34.9
     - 5
     - -14.2

The estimate without the buffers is the measured slack less the chain's
measured delay. The cause is the faster tree. At FF the registers' mean
arrival fell by 27 ps (167.0 to 140.2 ps), but the macros' clock only by 6
to 9 ps, because the flow hangs each macro on a BUFx4 at the foot of its
channel, fed from the first buffer below the root gate, and all eight
already sit there in both releases. The registers under that buffer have
three stages in 2.0 against four in 1.1, while the macro branch stayed as
long. Each line macro is now clocked 0 to 3 ps after its launching
registers at FF instead of 11 to 21 ps before them, and each histogram bank
14 to 15 ps after instead of about 1 ps. The flow also aims each macro at
the mean arrival of all registers at SS, while hold is judged at FF, where
the wire-heavy macro branch speeds up less than the cell-heavy register
branches. At the clock-tree stage the placement estimate put the macro
clock wires at 74 to 77 ps against 35 to 47 ps extracted, so repair saw
the macros 31 to 33 ps late and sized the chains for that. On the final
parasitics with the 4 ps margin about 328 of the 878 would be needed
(estimate).

What would remove them, at their cause:

* Clock the SRAMs 20 to 30 ps earlier at FF: a stronger macro buffer or a
  second one near the pin (the BUFx4 and its wire take 88 ps at FF on
  ``left_front.lines01``), or aim each macro about 20 ps before its own
  launching registers at FF instead of at the mean at SS. The estimate is
  64 buffers left at 20 ps and 9 at 30 ps, so 814 to 869 fewer, for about
  one clock cell per macro. Paths into the macros have at least 388.8 ps
  of setup slack at SS, and the read paths gain the shift on setup and
  lose it on hold, where they have at least 138.7 ps at FF, so nothing is
  near a limit. Latency added at the SRAM clock pins would do the opposite
  and raise the count (477 at 10 ps later, estimate).
* Repair hold once more on the extracted parasitics, or correct the
  clock-tree stage's estimate of the macro clock nets: about 550 fewer
  buffers (estimate) without a clock change, but it mends the estimate,
  not the skew.
* Moving or cloning capture registers does not apply, since no buffer sits
  on a read path.

None of these was tried in a layout, and release 2.0 keeps its buffers.
The SRAM figures rest on the one typical fakeram model, used at every
corner.

Release runs
============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
1e56f89, the commit that carries the grade's final configuration (the G4
fault and the power check at 833 ps), with an empty build folder at
4 threads. It started at 15:17 and ended at 17:54 UTC, 157 minutes, with
the DRC draws, the CI run and the hold analysis sharing the machine for
most of it. Every configuration gave ``SIGNOFF PASS`` with the release
bars and nothing pending, and the project's own checks and each release's
proof of its final netlist against its RTL passed. The check lines of the
three configurations (``dismon`` is release 1.0, ``dismon_recovery``
release 1.1, ``dismon_1200`` release 2.0), taken from the run's log:

.. list-table::
   :header-rows: 1

   * - Check
     - ``dismon``
     - ``dismon_recovery``
     - ``dismon_1200``
   * - lock
     - PASS 3/3
     - PASS 2/2
     - PASS 3/3
   * - frozen
     - N/A
     - PASS 7/7
     - PASS 4/4
   * - rebuilt
     - PASS 9/9
     - PASS 9/9
     - PASS 9/9
   * - antenna
     - N/A
     - N/A
     - N/A
   * - size
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - structure
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - design
     - PASS 14/14
     - PASS 14/14
     - PASS 14/14
   * - placement
     - PASS 4/4
     - PASS 4/4
     - PASS 4/4
   * - lvs
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - electrical
     - PASS 13/13
     - PASS 13/13
     - PASS 13/13
   * - parasitics
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - corners
     - PASS 11/11
     - PASS 11/11
     - PASS 11/11
   * - slack
     - PASS 36/36
     - PASS 36/36
     - PASS 36/36
   * - equiv
     - PASS 6/6
     - PASS 6/6
     - PASS 6/6
   * - crossings
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - grid
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - exceptions
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - constrained
     - PASS 19/19
     - PASS 19/19
     - PASS 19/19
   * - clocks
     - PASS 10/10
     - PASS 10/10
     - PASS 10/10
   * - sdc
     - PASS 20/20
     - PASS 20/20
     - PASS 20/20
   * - coverage
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - macros
     - PASS 11/11
     - PASS 11/11
     - PASS 11/11
   * - power
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - bench
     - PASS 15/15
     - PASS 15/15
     - PASS 15/15
   * - routing
     - PASS 6/6
     - PASS 6/6
     - PASS 6/6
   * - ir
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - gatesim
     - PASS 24/24
     - PASS 24/24
     - PASS 24/24
   * - drc
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - mutants
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - rtl
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - levels
     - N/A
     - N/A
     - N/A
   * - goals
     - PASS 4/4
     - PASS 9/9
     - PASS 4/4
   * - faults
     - PASS 21/21
     - PASS 4/4
     - PASS 11/11
   * - record
     - PASS 21/21
     - PASS 21/21
     - PASS 22/22
   * - check-xprop rtl
     - PASS
     - PASS
     - PASS
   * - check-xprop netlist
     - PASS
     - PASS
     - PASS
   * - check-scan
     - PASS
     - PASS
     - PASS
   * - check-gating
     - PASS
     - PASS
     - PASS
   * - check-vt
     - PASS
     - PASS
     - PASS
   * - check-utilisation
     - PASS
     - PASS
     - PASS
   * - check-power
     - PASS
     - PASS
     - PASS
   * - own checks
     - passed
     - passed
     - passed
   * - check-xprop-whole rtl
     - not run for this release
     - PASS
     - PASS
   * - check-xprop-whole netlist
     - not run for this release
     - PASS
     - PASS
   * - check_floorplan
     - not run for this release
     - passes
     - passes

.. code-block:: text

   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dismon_recovery: 32 passed; not applicable: antenna, levels
   PASS  faults       11 of 11 items passed, 1416 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dismon_1200: 32 passed; not applicable: antenna, levels
   PASS check-power: idle standard-cell power 6.8% of full load, at most 15% (1.943 against
     28.386 mW; SS corner, extracted parasitics, clock 0.833 ns)

The grade's figures equal those of run r09:

.. list-table::
   :header-rows: 1

   * - Figure (``dismon_1200``)
     - r09 (commit 96cb013)
     - release run of 1e56f89
   * - setup slack, SS
     - +24.462 ps
     - +24.462 ps
   * - hold slack, FF
     - +7.629 ps
     - +7.629 ps
   * - throughput at 1.2 GHz
     - 300 Mpixel/s
     - 300 Mpixel/s
   * - latency, RTL and both netlists
     - 13 cycles
     - 13 cycles
   * - synthesized cells, cell area
     - 36,310, 7,901.6 um2
     - 36,310, 7,901.6 um2
   * - wire length
     - 397.07 mm
     - 397.07 mm
   * - workload power at TT (sign-off)
     - 79.635 mW
     - 79.635 mW
   * - idle standard-cell power at SS (own check)
     - 7.6%, workload at 941 ps
     - 6.8%, workload at 833 ps

The figures of releases 1.0 and 1.1 are those of runs r06 and r07 (setup
+59.9 and +57.1 ps at SS, hold +8.4 ps at FF), and their own power checks
now name their clock of 0.941 ns.

An earlier release run, on a clean clone of commit 31ed192 before the G4
fault and the change to the power check, also gave ``SIGNOFF PASS`` for
all three configurations with the own checks passed, in 118 minutes
(11:14 to 13:12 UTC), with the grade's faults check at 10 of 10:

.. code-block:: text

   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dismon_recovery: 32 passed; not applicable: antenna, levels
   PASS  faults       10 of 10 items passed, 1020 s
   SIGNOFF PASS dismon_1200: 32 passed; not applicable: antenna, levels
   PASS check-power: idle standard-cell power 7.6% of full load, at most 15% (1.927 against
     25.310 mW; SS corner, extracted parasitics)

Not checked
===========

The DRC windows over the SRAMs and most channels between them were not
drawn. The removal of the SRAM hold buffers was estimated, not tried in a
layout. The sign-off's rtl check leaves 554 of 37,982 compare points to
random simulation, as in r09.

CI
==

``.ci/run`` on a clean clone of commit 4b07a18 with an empty ``HOME``
passed in 1,129 s (18.8 minutes) at 4 threads, while the release run below
and the last DRC draw shared the machine's 15 cores. It ran the source
checks of release 1.0 (mutants 442 s), the flow through global placement,
the floorplan check, the proof of the placed netlist (equivalent), the
early sign-off of the placed DEF, the source checks of release 1.1
(mutants 456 s) and the grade's synthesis with its early sign-off:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 442 s
   check_floorplan: build/flow/place/dismon.def passes
   SIGNOFF PARTIAL dismon (not signed off): 4 passed; not applicable: lock; ...
   PASS  mutants      2 of 2 items passed, 456 s
   SIGNOFF PARTIAL dismon_recovery (not signed off): 4 passed; not applicable: lock; ...
   N/A   placement    a netlist has no taps to judge
   PASS  sdc          20 of 20 items passed, 51 s
   SIGNOFF PARTIAL dismon_1200 (not signed off): 3 passed; not applicable: lock, placement; ...

The same run on a clean clone of commit bc90e97, with the machine
otherwise idle, passed in 953 s (15.9 minutes). The lock check is N/A
there because no locked copy lies beside a clone,
and the early sign-off of the grade runs on its synthesized netlist, which
has no taps. The CI run of the landing before this work took 998 s. The
two mutant runs are most of the time, so CI stays within its 20 minutes
with little to spare, and the grade's own bench checks are left to
``make signoff``, since they repeat release 1.1's sources at another
period.
