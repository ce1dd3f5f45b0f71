=====================================================
r07: functional ECO of release 1.1 on the 1.0 layout
=====================================================

Run r07 is the layout of release 1.1. ``make`` rebuilt the final layout of
release 1.0 (run r06) from the frozen scripts, the patched copy's RTL was
synthesized, and the ECO stage (``eco/recovery/functional_eco.tcl``) added
the change to the final 1.0 database cell by cell. Fill, extraction, GDS and
the views then ran the 1.0 scripts on the result. The rebuilt 1.0 final DEF
had SHA-256 ``0aa4cd8a371ad319...``, and the ECO's final DEF
``a28779b0cabb5697...``. The figures below are from the sign-off runs recorded here, the last of
them the release run from a clean checkout of commit f5dc9db.

The change
==========

The plan of the change was reviewed before its patch was written (design
review results, E1 to E7). The review added two parts to the two fixes
that the work began with: a held closing beat no longer stops the pad
slots (E1, a stop that release 1.0 has too), the 2048th pixel also starts
the sequencer's pad count (E2), and no bank read is issued during a clear
(E3). The ECO stage writes each part as gates on register outputs and on
three nets that synthesis named in the 1.0 database, which the script
checks by their driving cells:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Loads moved
   * - a line ends after its 2048th pixel (``pixel_last``)
     - OR4, OR4, OR3, NOR3 (column 2047), OA21 (not a start of frame),
       OR2 (with ``beat_last``)
     - the net of the true ``beat_last`` is driven by the OR2: ``right_last``,
       the frame width's gate enable and the sequencer's pad count
   * - pads behind a held closing beat (``line_continues``)
     - OA31 on ``!beat_valid``, ``!closes`` (``_1377_``), ``!held``
       (``_1435_``) and ``line_open``
     - the sequencer's ``line_open`` pin
   * - clear after a cut scan (``counts_left``, ``clear_request``)
     - 2 scan flops, NOR2 (line end), OA21 (cut), INV, NOR2, OA21
       (``counts_left`` next), NOR2, NOR2, OA21 (``clear_request`` next), OR2
       into ``clearing``, OR2 into ``clock_en``
     - D of ``clearing`` and ``clock_en``; each new flop joins its chain
       ahead of the nearest register on its branch of the tree
   * - no read during a clear
     - AND2 into ``bump_read``, AND2 after ``scan_read`` (``_0621_``)
     - D of ``bump_read``; every load of ``scan_read``

That is 21 cells and 57 nets with new or moved pins, the targets of the
ECO's sign-off configuration (at most 21 cells added, none removed, resized
or moved, at most 60 nets routed again). Each new cell took the nearest run
of fillers, within 2 um of the rows, that fits it next to the mean place of
the old cells it connects to, which removed 99 fillers. No other cell
moved. The stage log:

.. code-block:: text

   ECO: histogram.counts_left$_SDFFE_PP0P_ joins the chain ahead of histogram.port_ce\[1\]$_SDFF_PP0_, clock clknet_leaf_36__0001_
   ECO: histogram.clear_request$_SDFF_PP0_ joins the chain ahead of monitor.frame_width_local\[0\]$_DFF_P_, clock clknet_leaf_41_clk
   ECO: 99 fillers removed to make room
   ECO: 21 cells added, 57 nets with new or moved pins
   [INFO DRT-0199]   Number of violations = 13.   (then 6, 3, 0)
   extracted      setup WNS    40.0 ps  TNS       0.0 ps  hold worst     8.7 ps  TNS       0.0 ps

The first trial of the stage named each new net after its cell, which the
sign-off's netlist reader refused (a cell and a net of one name), and
removed every filler within 3 um of a new cell (1,986). Both were changed
before the runs recorded here.

Frozen figures and equivalence
==============================

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=21 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58

The two changes to the clock tree are the new registers' sinks, which the
configuration lists with its reason. The router moved one net beside the 57
that the stage marked.

``make eco-equivalence`` proved the ECO's final netlist equal to the patched
RTL in 16 s. The same job against the 1.0 RTL ended not equivalent, so the
proof tells the two apart. The equivalence checker's own verdict lines are
kept with the tools' log excerpts. The sign-off's ``equiv`` (against the patched synthesis) and ``rtl``
checks passed.

Timing and power, before and after
==================================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r06 (1.0)
     - r07 (1.1)
   * - setup slack at SS, ``func``
     - +59.9 ps (group stage)
     - +57.1 ps (input unit to the sequencer's gate enable)
   * - setup slack at SS, ``shift``
     - +4,766 ps
     - +4,766 ps
   * - hold slack, worst corner (FF)
     - +8.4 ps
     - +8.4 ps
   * - port register skew at SS
     - 14.2 ps
     - 14.2 ps
   * - clock slew at TT
     - 28.0 ps
     - 28.0 ps
   * - power of the workload run at TT (estimate)
     - 70.47 mW
     - 70.48 mW
   * - idle standard-cell power at SS (own check)
     - 6.5% (1.610 of 24.820 mW)
     - 6.5% (1.611 of 24.825 mW)
   * - static IR drop, ``VDD`` (estimate)
     - 1.39%
     - 1.39%
   * - standard cells, area
     - 39,570, 7,617 um2
     - 39,591, 7,620 um2
   * - wire length
     - 394,185 um
     - 394,552 um

The new worst path runs from ``input_unit.line_index[0]`` through the
``held`` term (the map-line test of the line index) and the new OA31 to
``sequencer.clockgate$_2/ENA``. The flow's own extracted figure for it was
+40.0 ps and the sign-off's +57.1 ps.

Cases that fail on 1.0 and pass on 1.1
======================================

The patched bench and cases on the unchanged 1.0 RTL fail two runs, each at
its first new stream, and pass the other ten:

.. code-block:: text

   test=frames: report 49: expected 01101a3d5f9ec3000, got 01101a3d5ebec1000 (tlast tdata)
   at cycle 136232: 33989 of 45114 input beats accepted, 8088 disparity words and 49 reports taken
   BENCH FAIL
   test=widths: report 37: expected 00c0fa3d821d71000, got 00c0023d821d71000 (tlast tdata)
   at cycle 251405: 62783 of 81787 input beats accepted, 11128 disparity words and 37 reports taken
   BENCH FAIL

Each later stream was also seen to fail on its own, on copies of the cases
without the streams before it, or on an RTL with one fix taken out
(verification plan, Release 1.1). On the 1.1 RTL, the synthesized netlist
and the ECO's final netlist all twelve runs pass, the netlists from three
random starts and from all ones, with a latency of exactly 13 cycles on
every measured word (36 latency figures on each netlist). The four planted
faults of the configuration were each caught.

Sign-off of the ECO
===================

The whole sign-off of ``signoff/dismon_recovery.toml`` ran in the checkout
with ``--record`` at 4 threads in 39 minutes, on the build of ``make
eco-layout eco-equivalence eco-handoff``, and wrote the ``dismon_recovery``
rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 555 of 38264 compare points rest on 20000 random cycles
   PASS  goals        9 of 9 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS dismon_recovery: 31 passed; not applicable: antenna, levels, record

The own checks on the ECO's final netlist (``make eco-checks``):

.. code-block:: text

   PASS check-xprop netlist: no unknown control output from cycle 5 to 4542
   PASS check-scan: scan flops 12653, on chains 12653, other flops 0, 16 chains, 256 bits each shifted through
   PASS check-gating: 12497 of 12653 flops behind a clock gate (98.8%, at least 90%)
   PASS check-vt: 1393 of 39591 standard cells are SLVT (3.5%, at most 35%)
   PASS check-utilisation: start of placement 54.6% (16401 of 30019 um2) against 54% within 1 point, final 56.0%
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.611 against 24.825 mW; SS corner, extracted parasitics)
   PASS check-xprop-whole netlist: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through
   check_floorplan: build/eco/final/dismon.def passes

The floorplan check had been written for a placed DEF and failed on the
first routed one (fillers counted into the utilization, and a wire method
that the router's database lacks). It now leaves fillers out and reads the
signal wires from the DEF, and still passes on the placed 1.0 DEF.

Release run from a clean checkout
=================================

A fresh clone of commit f5dc9db beside the locked limits, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` at 4 threads in
83 minutes: the 1.0 layout from synthesis to GDS and its views, its proof
and its whole sign-off with the release bars and the own checks, then the
ECO from the rebuilt 1.0 database, its proof, its views, its whole sign-off
with the release bars and its own checks. The rebuilt 1.0 final DEF and the
ECO's final DEF had the same SHA-256 as the runs in the checkout, and both
reports hold ``release: true`` with no check left out:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       21 of 21 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.610 against 24.820 mW; SS corner, extracted parasitics)
   own checks passed
   make eco-equivalence: equivalent (exit status 0)
   PASS  lock         2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dismon_recovery: 32 passed; not applicable: antenna, levels
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.611 against 24.825 mW; SS corner, extracted parasitics)
   own checks passed
   PASS check-xprop-whole netlist: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through
   check_floorplan: build/eco/final/dismon.def passes

Commit f5dc9db differs from the commit of the ``--record`` run only in file
headers, one unused procedure of the ECO stage and one make recipe shared by
both four-state checks. The ECO stage gave the same DEF before and after.

``.ci/run`` on another fresh clone of f5dc9db, with an empty ``HOME`` and
nothing else running, passed in 13.7 minutes: the 1.0 source checks, the
flow through global placement with the floorplan check, the placed
netlist's proof and the early sign-off, and the ECO configuration's lock,
design, bench, coverage and mutant checks on the patched copy (mutants 318 s
for 1.0 and 394 s for 1.1). A first CI run, with a whole sign-off beside it,
took 17 minutes.

What was not checked
====================

* DRC ran on one draw of 65 of the die's 322 windows. The ECO's cells lie in
  the standard-cell band, which earlier draws covered fully, but this run's
  draw is not known to have reached them.
* The stream of finding E3 is judged only by the four-state check, since
  its middle frame's values are open.
* The ECO's stage timing used its own extraction after detailed routing,
  and no repair ran, because every path met its target.
* The SRAM models, LVS, antennas and power rest on the same estimates as in
  release 1.0 (release notes).
