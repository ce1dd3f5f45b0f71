=====================================================
r06: scan-input hold at the hand-off views, release
=====================================================

Run r06 is the layout of release 1.0. It is run r05 with one change in the
ECO stage, at commit 1f04e04. The RTL, the synthesized netlist and every
stage up to detailed routing are the same as in r05, and their databases
are byte for byte the same. The testbench gained a rule in the same round
(commit 3617849), which does not touch the layout.

Scan-input hold in the hand-off views
=====================================

On the views of r05, ``make check-ports`` failed on the scan inputs:

.. code-block:: text

   scan_in[*]   input  SS  16  728.3/258.3  -61.0/251.3  245.7  -1.0  scan_in[1], scan_in[10]
   scan_in[*]   input  FF  16  622.4/152.4  -40.5/145.4  331.1  -1.0  scan_in[1], scan_in[12]
   FAIL check-ports: 3 problems in the views of handoff

The sign-off's own timing of the same paths passed, with the scan inputs
as the worst hold paths of the block (+5.6 ps at FF). The two read the
ports differently. The constraints put a ``BUFx2_ASAP7_75t_L`` on every
input, which gives ``clk`` and ``scan_in`` edges of about 26 ps and adds
its own delay to the data. The views have no driving cell, their arcs are
read at transitions up to 40 ps, and their budgets count from the ``clk``
pin at an ideal edge. A 40 ps edge at ``clk`` delays the tree by up to
11.5 ps (at SS), and the budgets do not move by it, so that delay comes out
of every input's hold. Only the scan inputs had too little hold left.

The ECO stage now times the ports in the way the views are read: the
constraints without the driving cell, 40 ps at every input, and every
input's earliest arrival moved back by the tree's delay at that edge.
Everything else about the stage is as before. On the routed database of
r05 it found three scan-input endpoints under 0 and repaired them:

.. code-block:: text

   ECO: ports at 40 ps transitions, earliest inputs 11.5 ps sooner
   routed         setup WNS    51.7 ps  TNS       0.0 ps  hold worst    -9.7 ps  TNS     -25.0 ps
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0132] Resized 10 instances.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO: 31 cells new, resized or moved, 56 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - ``scan_in`` hold slack in the views, SS / FF
     - -1.0 / -1.0 ps
     - +37.0 / +14.5 ps
   * - ``make check-ports``
     - fails (3 problems)
     - passes
   * - hold slack at FF (sign-off)
     - +5.8 ps (a scan input)
     - +8.4 ps (a scan hop in the input unit)
   * - setup slack at SS (sign-off)
     - +59.9 ps
     - +59.9 ps
   * - hold buffers (final stage)
     - 1,301
     - 1,325 (scan-in 201, window 161, port 126, SRAM 564, other 273)
   * - standard cells
     - 39,546
     - 39,570
   * - standard-cell area
     - 7,615 um2
     - 7,617 um2

Workload pace
=============

The workload run holds every pixel beat to one slot of 4 cycles after the
beat before it, line and frame starts included, while ``s_axis_tvalid``
and both outputs' ``tready`` stay high. The planted fault of design review
finding R6 (four disparity credits) now has its entry and is caught there:

.. code-block:: text

   input beat 11592 (inside a line) was taken 10 cycles after the beat before it, expected 4 with s_axis_tvalid held high and both outputs ready
   BENCH FAIL

The workload's figures are unchanged (``mpixel_per_s`` 265.625, latency 13
to 13).

Sign-off from a clean checkout
==============================

A fresh clone of commit 1f04e04, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` at 4 threads in 39 minutes: every
stage from synthesis to GDS and the hand-off views, the final netlist's
proof (equivalent), the whole sign-off in both modes with the 21 planted
faults and the 9 rebuilt views, and the own checks. The clone sat beside
the locked limits, so the lock check ran and passed. ``runs/signoff.csv``
comes from this run. A run with ``--release`` and ``--record`` together is
refused by the sign-off command, so the release run is a run of its own.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 416 s
   PASS  clocks       10 of 10 items passed, 684 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  faults       21 of 21 items passed, 429 s
   SIGNOFF PASS dismon: 30 passed; not applicable: frozen, antenna, levels, record
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.610 against 24.820 mW; SS corner, extracted parasitics)
   own checks passed

The same run on the layout of r05 with ``--release``, before the ECO
change, also passed (31 checks, record included), so the release bars add
nothing that this block failed.

Release run
===========

The release run took a fresh clone of commit c4c973c, which adds the
release notes and these records to the layout of 1f04e04. It had an empty
build folder and sat beside the locked limits. It ran
``make signoff SIGNOFF_FLAGS=--release`` at 4 threads in 35 minutes, with
every stage rebuilt, the final netlist's proof, the sign-off with the
release bars, and the own checks. The report holds ``release: true`` and no
check left out, and the record check compared the run's figures with
``runs/signoff.csv`` of the run above:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  faults       21 of 21 items passed, 370 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.610 against 24.820 mW; SS corner, extracted parasitics)
   own checks passed

Its figures equal those of the run above to the last digit (setup
+59.894 ps, hold +8.434 ps, 7,617.3 um2, 70.47 mW).

CI
==

``.ci/run`` on another fresh clone of commit c4c973c, with ``HOME`` set to
an empty folder, passed in 7.5 minutes: the source checks (lock, design,
bench, coverage, mutants), the flow through global placement, the
floorplan check, the placed netlist's proof (equivalent) and the early
sign-off.

DRC draws
=========

The default draw and nine more (``--seed 2`` to ``10``, each ``-j 3``
with its own ``--out``) ran on the GDS of r06, and every one passed. A draw
depends on its seed and not on the layout, so the ten draws took the same
195 windows as on r05 (``scripts/drc_windows.py``). The 127 windows never
drawn lie nearly all over the SRAMs. The standard-cell band, which holds
every cell that the ECO stage added, was drawn in all but one window near
its south-west corner.

.. code-block:: text

   --seed 2 ... 10: PASS  drc          3 of 3 items passed, 699 to 787 s
   checked 195 of 322 windows (61%); not drawn: 127

A first set of draws compared the new DEF with a GDS that
``make handoff-views`` had not streamed again, and failed on 461 missing
wires; the GDS is a target of ``make signoff`` and ``make handoff``, not of
``make handoff-views``, and the draws were run again on a fresh GDS.

Release run repeated on a new machine
=====================================

The release run and CI were run again on a new machine with an empty
cache, from fresh clones of commit 1f71247, which adds only these records
to the release commit. ``make signoff SIGNOFF_FLAGS=--release`` at 4
threads, beside the locked limits, took 46 minutes and again ended in
``SIGNOFF PASS`` with ``release: true`` and no check left out. The record
check found every figure equal to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  slack        36 of 36 items passed, 678 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  faults       21 of 21 items passed, 563 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   PASS check-power: idle standard-cell power 6.5% of full load, at most 15% (1.610 against 24.820 mW; SS corner, extracted parasitics)
   own checks passed

``.ci/run``, started with no environment but ``PATH``, ``PYTHON_EXE`` and
an empty ``HOME``, passed in 7.7 minutes.
