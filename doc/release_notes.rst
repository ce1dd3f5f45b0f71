=============
Release notes
=============

Release 2.2
===========

Release 2.2 of ``dismon`` is release 2.1 with new power-on defaults of the
configuration (``u`` 3, ``E`` 96, divergence limit 32), made as a
metal-only ECO on the final layout of release 2.1 (commit c86abf7). After
the first complete configuration packet the block behaves as 2.1 cycle for
cycle. Its figures come from run r13, the sign-off with
``signoff/dismon_1200_eco.toml``, which holds release 2.2 to release 2.1's
limits and to 2.1's frozen layout. Release 2.2 is commit abf365f, which
the release run r14 rebuilt and signed off with the four earlier releases.

What changed
------------

* The reset values in the configuration unit (``grade1200_eco/rtl.patch``),
  which change six flops, bits 51, 25 and 44 of the pending and active
  sets.
* The ECO (``grade1200_eco/eco.tcl``) connects six spare gates of
  ``control_2`` and ``control_3``, cuts four old gates' outputs and routes
  16 nets again (102.930 um more wire). No cell is added, removed, moved or
  resized, and the fill and the clock tree stay.
* Eight masks change: M2, V1, V2, M3, V3, M4, V4 and M5. M1, V0 and the
  base layers are release 2.1's.
* The model's reset set, the reset case with its two directed frames, and
  the expected files of the cases that start without a packet.

The ECO, patches, scripts and faults are in ``grade1200_eco/``, and the
views in ``handoff-2.2/``.

Figures
-------

From run r13 on the extracted layout with 5% OCV, beside run r11 of
release 2.1. Coverage and mutants are those of ``make grade-eco-bench``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - r11 (2.1)
     - r13 (2.2)
   * - Setup slack at SS, ``func``
     - 0 ps or more at 833 ps
     - +1.1 ps
     - +1.1 ps (1.077)
   * - Hold slack, worst of SS, TT and FF
     - 0 ps or more
     - +8.2 ps (FF)
     - +8.2 ps (FF)
   * - Latency with the output ready, RTL and both netlists
     - exactly 13 cycles
     - 13
     - 13 on the RTL and both netlists
   * - Idle standard-cell power at SS
     - 15% of full load or less
     - 4.9%
     - 4.9% (1.338 of 27.304 mW)
   * - Workload power at TT (sign-off)
     - 79.6 mW or less
     - 79.14 mW
     - 79.14 mW (79.141)
   * - Line and branch coverage, mutants caught
     - 90%, 85% and 70%
     - 100%, 99.8%, 90% and 95%
     - 100%, 99.8%, 90% and 95%
   * - Planted faults caught
     - all
     - 17 of 17
     - 17 of 17

Open items
----------

Everything listed for releases 1.0 to 2.1 holds for 2.2. Because the ECO
keeps 2.1's cells and clock tree, these items stay open as they were:

* the deeper clock tree (design review results, L2),
* the thin setup margin at sign-off, +1.1 ps at SS in 2.1,
* the SRAM clock buffers' small margin of their own (L3),
* six of the eight SRAMs short of the planned 25 ps lead,
* the DRC windows that no draw has taken (the three windows that the
  rerouted nets cross were drawn in run r13),
* the SRAMs' abstract models, so that timing and power through them are
  estimates.

The active set's reset values reach no port and are proved by equivalence,
not tested.

Release 2.1
===========

Release 2.1 of ``dismon`` is release 2.0 laid out again with its hold
buffers removed at their cause, its power recovered where timing has
slack, and a pool of spare cells for metal-only ECOs. The function, RTL,
bench, cases and period (833 ps) are those of release 2.0, and the
outline, ports, pins and pin order those of release 1.0. It is run r11.
``signoff run signoff/dismon_1200_lp.toml --record`` gave ``SIGNOFF PASS``
on the layout of commit faeee17, and the project's own checks passed.
Release 2.1 is commit c86abf7: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of it gave ``SIGNOFF PASS`` with the release bars
and nothing pending for releases 1.0, 1.1, 2.0 and 2.1, and the
project's own checks passed for all four (run r12, 184 minutes). The
release run rebuilt the same layout as r11, byte for byte, so its figures
are r11's.

What changed
------------

All changes are in ``grade1200_lp/``, which make applies to a copy of the
grade's sources in ``build/grade_lp/``.

* Hold into the SRAMs is repaired at global route instead of at the
  clock-tree stage, whose estimate of the SRAM clock wires was 35 ps
  late at FF, and each SRAM's clock buffer is sized at global route
  (BUFx12f or BUFx16f) so that the SRAM is clocked ahead of its
  launching registers. The hold buffers fell from 1,994 to 1,275, and
  those on the SRAM paths from 878 to 279.
* A recovery stage on the routed database moves logic cells from SLVT to
  LVT and from LVT to RVT where the routed setup slack allows, each swap
  within one footprint, so that no wire changes. The cells of the SRAM
  read paths, the clock, the held port buffers and the spare cells keep
  their cells. SLVT cells fell from 8.5% to 0.4%, and standard-cell
  leakage at SS by 54% (1.003 to 0.457 mW in the workload's busy window).
* 224 spare cells in 16 clusters over the lane band, the control and the
  output unit, with tied inputs and held against removal by repair. The
  spare flops join a leaf of the clock tree after it is built.
* The workload's power at TT is 79.14 mW (goal 79.6 mW, 79.64 mW
  in 2.0).
* The clock tree is about 30 ps later from the ``clk`` pin (mean arrival
  250.7 ps at SS and 147.4 ps at FF, against 221.6 and 129.6 ps), so the
  Liberty views and the budgets from the pin are new. The integration
  notes give the port slacks beside 2.0's.
* A new check of the project, ``check-sram-derate``, holds setup at SS
  through the SRAMs with their delays 1.5 times late, since the SRAMs'
  views are typical only.

Contents added
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Flow patch, recovery, SRAM clock, spare and spare-clock scripts,
       make targets and planted faults
     - ``grade1200_lp/``
   * - Sign-off configuration of 2.1, with its locked limits, release
       1.0's frozen ports, pins, pin order and outline, and 17 planted
       faults
     - ``signoff/dismon_1200_lp.toml``
   * - Hand-off views of 2.1: LEF, Liberty at SS and FF, SDC of both modes,
       budgets from the ``clk`` pin
     - ``handoff-2.1/``

The final netlist, the GDS and the SPEF of 2.1 are built by ``make
grade-lp-handoff`` into ``build/grade_lp/handoff/`` and are not committed.

Figures
-------

From run r11 (sign-off of commit faeee17 with ``--record``) on the
extracted layout with 5% OCV, beside release 2.0 (runs r09 and r10). The
release run of r12 measured the same figures on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - r09, r10 (2.0)
     - r11 (2.1)
   * - Setup slack at SS, ``func``
     - 0 ps or more at 833 ps
     - +24.5 ps
     - +1.1 ps
   * - Hold slack, worst of SS, TT and FF
     - 0 ps or more
     - +7.6 ps (FF)
     - +8.2 ps (FF)
   * - Setup slack in ``shift`` at 10 ns
     - 0 ps or more
     - +4,728 ps
     - +4,669 ps
   * - Throughput of the workload run
     - clock x 32 / 128
     - 300.0 Mpixel/s
     - 300.0 Mpixel/s
   * - Latency with the output ready, RTL and both netlists
     - exactly 13 cycles
     - 13 (10.83 ns)
     - 13 (10.83 ns)
   * - Standard cells
     - about 48,000 (estimate)
     - 42,884, 8.5% SLVT
     - 42,104 (224 spares), 0.4% SLVT
   * - Standard-cell area
     -
     - 7,901.6 um2
     - 7,832.9 um2
   * - Hold buffers (flow report), on SRAM paths
     -
     - 1,994, 878
     - 1,275, 279
   * - Flops behind clock gates
     - 90% or more
     - 98.8%
     - 98.8%
   * - Idle standard-cell power at SS
     - 15% of full load or less
     - 6.8% (1.943 of 28.386 mW)
     - 4.9% (1.337 of 27.304 mW)
   * - Workload power at TT (sign-off)
     - 79.6 mW or less (2.1)
     - 79.64 mW
     - 79.14 mW
   * - Static IR drop, ``VDD``
     - 3% or less
     - 1.57% (estimate)
     - 1.57% (estimate)
   * - Port register skew at SS
     - 5% of the period or less
     - 19.3 ps
     - 15.5 ps
   * - Line and branch coverage
     - 90%
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 90% and 95%
     - 90% and 95%
   * - Planted faults caught
     - all
     - 11 of 11
     - 17 of 17

The worst setup path of 2.1 at sign-off has +1.1 ps at SS, and the worst
hold path +8.2 ps at FF. The integration notes give the port arcs and the
power at every corner.

What was judged
---------------

The ``--record`` run judged 2.1 with every check of the sign-off command,
as for 2.0, and caught all 17 planted faults: the four of release 1.1,
four of the own checks on the final layout, three of release 2.0's review,
two spare flops wrongly counted (``check-gating``, ``check-scan``), and
four of release 2.1's review (design review results, L1 to L4): the SRAMs
clocked as in 2.0, the spare flops left to the tree builder, the read
paths moved to RVT, and release 2.0's fast view committed for 2.1. Ten DRC
draws on 2.1's GDS passed (run r11). The release run of r12 judged it
again with the release bars, with nothing pending, and compared its
figures with r11's (the ``record`` check, 22 of 22), and caught the same
17 faults.

What was not judged
-------------------

Everything listed for releases 1.0, 1.1 and 2.0 below holds for 2.1, and
in addition:

* The release run repeated the sign-off's default draw of 65 DRC windows;
  the ten draws of run r11 were not repeated.
* Six of the eight SRAMs stay 12.6 to 17.3 ps ahead of their launching
  registers at FF instead of the planned 25 ps, and 279 hold buffers
  remain on the SRAM paths. The planted fault with the SRAMs clocked as in
  2.0 fails hold by only 0.1 ps (runs r11 and r12).
* The clock tree is deeper than 2.0's (design review results, L2): about
  40 ps later at SS at the clock-tree stage, and 29 ps later from the
  ``clk`` pin in the views (mean arrival 250.7 against 221.6 ps), so the
  smallest setup slack at the pins fell from 34.9 to 12.6 ps. No target
  moves.
* The setup margin at sign-off is thin: +1.1 ps at SS, against +4.8 ps
  in the flow's own timing of the same layout after power recovery.
* The read paths' margin for a slower SRAM rests on the project's own
  derate of 1.5 on the SRAMs' typical views.
* The ten DRC draws took 195 of the 322 windows, 22 of the 92 over the
  SRAMs and 32 of the 77 over the channels between them (run r11).

Release 2.0
===========

Release 2.0 of ``dismon`` is the 1.2 GHz grade: the function, RTL, bench
and cases of release 1.1, synthesized and laid out again for a clock of
833 ps in the outline, pins and pin order of release 1.0, so that it takes
the place of 1.0 or 1.1 in the SoC floorplan. It is runs r09 (the layout
and its sign-off) and r10 (the release). ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 1e56f89 rebuilt
releases 1.0, 1.1 and 2.0 and signed all three off with ``SIGNOFF PASS``
and nothing pending, and the project's own checks passed for all three.

What changed
------------

* The functional period is 833 ps (``grade1200/constraints.patch``). Every
  port budget, the uncertainties, the OCV, the shift clock and the latency
  of 13 cycles stay as in release 1.0 in absolute time or cycles, so the
  block's own share of each port path shrank by 108 ps.
* The flow keeps release 1.0's core of 218.86 x 137.16 um whatever the
  netlist's area, and takes 1.0's pins from its final DEF with
  ``place_pin`` instead of spreading them (``grade1200/flow.patch``). The
  first layout, which spread them, moved 85 of 143 pins (run r09).
* The buffer or inverter at each functional port is held with
  ``set_dont_touch`` from placement on. Without it, setup repair after the
  clock tree took out the buffer of ``m_axis_rpt_tready``, whose paths were
  the block's worst, and the sign-off's electrical check failed (review
  finding G4).
* No RTL changed. Synthesis at 833 ps with SLVT cells and sizing met every
  endpoint group that the timing plan listed (block specification,
  Release 2.0), with 8.5% SLVT cells against 3.5% in 1.1. The RTL
  fallbacks of the plan stay written down and unbuilt.
* The project's idle power check now runs the workload at the design's
  own clock, so the grade's activity is timed against 833 ps.

Contents added
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Constraint and flow patches, the grade's design description, make
       targets and planted faults
     - ``grade1200/``
   * - Sign-off configuration of the grade, with the grade's locked limits,
       release 1.0's frozen ports, pins, pin order and outline, and eleven
       planted faults
     - ``signoff/dismon_1200.toml``
   * - Hand-off views of 2.0: LEF, Liberty at SS and FF, SDC of both modes,
       budgets from the ``clk`` pin
     - ``handoff-2.0/``

The final netlist, the GDS and the SPEF of 2.0 are built by ``make
grade-handoff`` into ``build/grade/handoff/`` and are not committed.

Figures
-------

From run r09 (sign-off of the grade, commit 96cb013, repeated by the
release run of r10) on the extracted layout with 5% OCV, and power from
run r10, beside run r07 of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - r07 (1.1)
     - r09, r10 (2.0)
   * - Setup slack at SS, ``func``
     - 0 ps or more at the release's period
     - +57.1 ps at 941 ps
     - +24.5 ps at 833 ps
   * - Hold slack, worst of SS, TT and FF
     - 0 ps or more
     - +8.4 ps (FF)
     - +7.6 ps (FF)
   * - Setup slack in ``shift`` at 10 ns
     - 0 ps or more
     - +4,766 ps
     - +4,728 ps
   * - Throughput of the workload run
     - clock x 32 / 128
     - 265.625 Mpixel/s
     - 300.0 Mpixel/s
   * - Latency with the output ready, RTL and both netlists
     - exactly 13 cycles
     - 13 (12.23 ns)
     - 13 (10.83 ns)
   * - Standard cells
     - about 48,000 (estimate)
     - 39,591, 3.5% SLVT
     - 42,884, 8.5% SLVT
   * - Hold buffers (flow report)
     -
     - 1,325
     - 1,994
   * - Flops behind clock gates
     - 90% or more
     - 98.8%
     - 98.8%
   * - Idle standard-cell power at SS
     - 15% of full load or less
     - 6.5% (1.611 of 24.825 mW)
     - 6.8% (1.943 of 28.386 mW)
   * - Static IR drop, ``VDD``
     - 3% or less
     - 1.39% (estimate)
     - 1.57% (estimate)
   * - Port register skew at SS
     - 5% of the period or less
     - 14.2 ps
     - 19.3 ps
   * - Line and branch coverage
     - 90%
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 90% and 95%
     - 90% and 95%
   * - Planted faults caught
     - all
     - 4 of 4
     - 11 of 11

The worst setup path of 2.0 runs from ``m_axis_rpt_tready`` into the
report FIFO's count (+24.5 ps), and the worst hold path is a scan link
into ``monitor.rpt_data`` (+7.6 ps at FF). The integration notes give the
port arcs and the power at every corner.

What was judged
---------------

The release run judged the grade with every check of the sign-off
command, among them the bench on RTL and both netlists at 833 ps,
coverage, mutants, equivalence, setup and hold in both modes at SS, TT and
FF, the electrical limits and port buffers, DRC on one draw of 65 windows,
LVS against the cells' pins, IR drop and the frozen ports, pins, pin order
and outline. The project's own checks ran on the grade's final netlist, and
the flow's proof of that netlist against the grade's RTL passed. Eleven
planted faults were caught: the four of release 1.1, four of the own
checks, and three of the grade's review (the layout of 941 ps timed at
833 ps, the group stage without SLVT, and the buffer at
``m_axis_rpt_tready`` taken out). Nine more DRC draws on the grade's layout
passed (run r10).

What was not judged
-------------------

Everything listed for releases 1.0 and 1.1 below holds for 2.0, and in
addition:

* The ten DRC draws together took 196 of the 322 windows. Of the windows
  over the channels between the SRAMs 43 of 77 were not drawn, and of
  those over the SRAMs 71 of 92 (run r10).
* The hold buffers on the SRAM paths grew from 564 to 878. They are legal
  and timed, but they cost area and power, and release 2.0 does not remove
  them (run r10 gives their cause).
* Timing and power through the SRAMs rest on their abstract models, so the
  grade's SRAM read paths and its SRAM power are estimates, as in 1.0.
* The sign-off's RTL comparison leaves 554 of 37,982 compare points to
  random simulation. The flow's proof covers them.

Known limitations
-----------------

* The RTL fallbacks of the timing plan (block specification, Release 2.0)
  are documented, not built. A later grade that needs them changes the RTL
  and leaves the 1.0 and 1.1 RTL as they are.
* Mutants 4, 12, 27 and 100 survive as in 1.1.

Release 1.1
===========

Release 1.1 of ``dismon`` is release 1.0 with a functional ECO, so that the
block recovers at the next start of frame after every stream that breaks
the interface rules. The RTL change is a patch on the frozen 1.0 RTL
(``eco/recovery/rtl.patch``), and the layout is the final 1.0 layout with
21 cells added in filler space and 58 nets routed again by a scripted ECO
stage (``eco/recovery/functional_eco.tcl``). The outline, the pins, the
placement of every 1.0 cell and the clock tree's cells stay as signed off
in 1.0. It is run r07. ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit f5dc9db rebuilt the 1.0 layout and signed it off,
then built the ECO and signed it off, both with ``SIGNOFF PASS`` and nothing
pending.

What changed
------------

* A line ends after its 2048th pixel exactly as at ``tlast``, so a line
  that lost its ``tlast`` gives map lines and line reports of its own. In
  1.0 the reports were numbered a line late from there and the input could
  stop until a reset.
* Both histogram banks are cleared after the first frame report that
  follows a scan cut short, so their counts no longer reach the next
  frame's map line 0.
* A frame-closing beat that waits for the previous frame's report no longer
  holds back the pad slots. In 1.0 a frame whose first line was cut after
  67 pixels or fewer right after another frame stopped the input for good,
  although the 1.0 specification claimed recovery. The review of the change
  found it (design review results, finding E1).
* No bank read is issued while a clear runs.

Legal streams give the same outputs as in 1.0, cycle for cycle, and the same
bank accesses. The interface specification gives the 1.1 behaviour of each
stream that breaks the rules beside that of 1.0.

Contents added
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, model and test changes as patches, the ECO stage, its make
       targets, the planted faults and the picture script
     - ``eco/recovery/``
   * - Sign-off configuration of the ECO, with the locked limits, the
       frozen 1.0 layout and the ECO's planned figures as goals
     - ``signoff/dismon_recovery.toml``
   * - Hand-off views of 1.1: LEF, Liberty at SS and FF, SDC of both modes,
       budgets from the ``clk`` pin
     - ``handoff-1.1/``
   * - Four-state check of a whole stimulus
     - ``scripts/xprop_tb.sv`` (``+whole``), ``scripts/checks.mk``

The final netlist, the GDS and the SPEF of 1.1 are built by
``make eco-handoff`` into ``build/eco/handoff/`` and are not committed.

Figures
-------

From run r07 (sign-off of the ECO configuration, commit f5dc9db),
on the extracted ECO layout with 5% OCV, beside run r06 of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - r06 (1.0)
     - r07 (1.1)
   * - Setup slack at SS, ``func``
     - 0 ps or more at 941 ps
     - +59.9 ps
     - +57.1 ps
   * - Hold slack, worst of SS, TT and FF
     - 0 ps or more
     - +8.4 ps (FF)
     - +8.4 ps (FF)
   * - Setup slack in ``shift`` at 10 ns
     - 0 ps or more
     - +4,766 ps
     - +4,766 ps
   * - Throughput of the workload run
     - 265.6 Mpixel/s
     - 265.625 Mpixel/s
     - 265.625 Mpixel/s
   * - Latency with the output ready, RTL and both netlists
     - exactly 13 cycles
     - 13
     - 13 on every measured word
   * - Cells added, removed, resized, moved by the ECO
     - 21, 0, 0, 0 at most (the plan)
     -
     - 21, 0, 0, 0
   * - Nets routed again
     - 60 at most
     -
     - 58
   * - Standard cells
     - about 48,000 (estimate)
     - 39,570, 3.5% SLVT
     - 39,591, 3.5% SLVT
   * - Flops behind clock gates
     - 90% or more
     - 98.8%
     - 98.8%
   * - Idle standard-cell power at SS
     - 15% of full load or less
     - 6.5%
     - 6.5% (1.611 of 24.825 mW)
   * - Static IR drop, ``VDD``
     - 3% or less
     - 1.39% (estimate)
     - 1.39% (estimate)
   * - Port register skew at SS
     - 47 ps or less
     - 14.2 ps
     - 14.2 ps
   * - Line and branch coverage
     - 90%
     - 100% and 99.7%
     - 100% and 99.8%
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 90% and 100%
     - 90% (27 of 30) and 95% (19 of 20)

The worst setup path of 1.1 is new: from the input unit's line index through
the held-beat term of ``line_continues`` to the sequencer's clock gate
enable (+57.1 ps). The group stage's worst path of 1.0 is unchanged.

What was not judged
-------------------

Everything listed for release 1.0 below holds for 1.1, and in addition:

* The stream of review finding E3 (a clear that meets a scan) leaves the
  values of its middle frame open, so the bench does not check it. A
  four-state run over the whole stream checks that no control output is
  unknown and that every report comes out.
* Mutant 100 of the default draw (the read hold of a clear taken out)
  survives the bench, which is a two-state simulation. The four-state run
  above catches it as the planted fault ``reads_during_clear``.
* A line of more than 2048 pixels whose remainder has one or two pixels,
  and gaps in the input around the 2048th pixel, are not tested.

Known limitations
-----------------

* Three mutants of 1.0 survive as before (4, 12 and 27), with the reasons in
  the verification plan.
* The sign-off's RTL comparison still rests on random simulation for the
  lanes' popcount quarters. The flow's own proof of the ECO's final netlist
  against the patched RTL passed (``make eco-equivalence``).

Release 1.0
===========

Release 1.0 of ``dismon`` is the stereo depth-budget and violation monitor
as one flat ASAP7 hard macro, signed off at 1.0625 GHz (941 ps) in its
frozen outline of 221.02 x 139.32 um. It is run r06 of the layout flow, at
commit 1f04e04, with 39,570 standard cells and eight SRAMs at 32 lanes.
``signoff run signoff/dismon.toml --release`` gave ``SIGNOFF PASS`` on it
with nothing pending, and the project's own checks passed (see the run
record of r06 for the runs and their times).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 15 modules, one per file
     - ``rtl/``
   * - Reference model and case generator
     - ``model/``, cases in ``tests/cases/``
   * - Self-checking testbench, 12 runs
     - ``tb/``, runs listed in ``design.json``
   * - Planted faults, 21
     - ``tests/faults/``, entries in ``signoff/dismon.toml``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/dismon.sdc``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, ECO and hand-off scripts
     - ``flow/``, ``tools/``, ``Makefile``
   * - Sign-off configuration with the locked limits
     - ``signoff/``
   * - The project's own checks
     - ``scripts/``
   * - Hand-off views: LEF, Liberty at SS and FF, SDC of both modes,
       budgets from the ``clk`` pin
     - ``handoff/``
   * - Block specification, interface specification, integration notes,
       verification plan, design review
     - ``doc/``
   * - Run records and the sign-off figures
     - ``runs/``

The final netlist, the GDS and the SPEF are not committed, because the
block owner's requirements keep netlists, GDS and SPEF out of the
repository. ``make handoff`` builds them from a checkout into
``build/handoff/`` in a few minutes, together with the committed views,
which the sign-off's rebuilt check holds equal to the build.

Figures
-------

Every figure below is from run r06, commit 1f04e04, built and signed off
from a clean checkout. Timing is on the extracted layout with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Run r06
   * - Setup slack at SS, ``func``
     - 0 ps or more at 941 ps
     - +59.9 ps
   * - Hold slack, worst of SS, TT and FF
     - 0 ps or more
     - +8.4 ps (FF)
   * - Setup slack in ``shift`` at 10 ns
     - 0 ps or more
     - +4,766 ps
   * - Throughput of the workload run
     - 265.6 Mpixel/s
     - 265.625 Mpixel/s
   * - Latency with the output ready, RTL and both netlists
     - exactly 13 cycles
     - 13 on every measured word
   * - Die area
     - 30,793 um2 or less
     - 30,792.8 um2
   * - Standard cells
     - about 48,000 (estimate)
     - 39,570, 3.5% SLVT
   * - Flops behind clock gates
     - 90% or more
     - 98.8%
   * - Idle standard-cell power at SS
     - 15% of full load or less
     - 6.5% (1.61 of 24.82 mW)
   * - Static IR drop, ``VDD`` / ``VSS``
     - 3% or less
     - 1.39% / 0.68% (estimate)
   * - Port register skew at SS
     - 47 ps or less
     - 14.2 ps
   * - Clock slew
     - 60 ps or less
     - 28.0 ps
   * - Power of the workload run at TT
     - none
     - 70.5 mW, of it SRAMs 40.4 (estimate)
   * - Line and branch coverage
     - 90%
     - 100% and 99.7%
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 90% (27 of 30) and 100% (20 of 20)

The integration notes give the power at each corner, the four-copy figure,
the clock insertion, the scan chains and the port timing of the views.

What was not judged
-------------------

Each item below was either left out by the sign-off or rests on a model
whose figures are estimates.

* **SRAM models.** The eight SRAMs are the kit's abstract ``fakeram``
  models. They have one timing view for every corner, so paths through
  them carry a 10% derate in the constraints and their timing is an
  estimate. Their power is what their Liberty and the specification's
  2.5 mW and 1 mW give, and they have no layout, so DRC and the layout
  trace take them as their LEF pins.
* **LVS.** The kit has no LVS deck. The sign-off traced the GDS's metal
  and vias to the cells' pins and found every port on its net, but no
  device was extracted or compared.
* **Antennas.** The kit has no antenna rules, so the flow runs no antenna
  repair and nothing was checked.
* **Power.** The figures are estimates. The activity comes from a
  simulation without cell delays, so glitch power is left out. The
  sign-off's figure is at TT, and the idle ratio is judged at SS.
* **DRC.** The deck runs on 65 of the die's 322 windows a draw. Ten draws
  on the layout of run r06 found nothing, and the windows over the SRAMs
  were mostly never drawn (run record r06).
* **RTL comparison.** The sign-off's comparison of the final netlist with
  the RTL rests on random simulation for 552 of 38,045 compare points. The
  flow's own proof of the final netlist against the RTL passed.
* **Shift-mode views.** The Liberty views hold ``func`` only, so the
  ``shift`` budgets are handed off but not checked against a view.
* **16 lanes.** The 16-lane configuration was synthesized once but is not
  tested by the testbench and has no layout.

Known limitations
-----------------

* Two streams that break the interface rules are not fully recovered by
  the next start of frame. After a map line of more than 2048 pixels the
  map-line count is lost until reset, and counts left by a scan cut short
  by lines under 132 pixels carry into the next frame's first map lines.
  The interface specification states both.
* Three mutants of the default draw survive (4, 12 and 27). Survivor 12
  changes power only and is caught by the idle-power check as a planted
  fault. The proofs that 4 and 27 are invisible at the ports did not
  finish (verification plan, Mutants).
* Hold inside the block is +8.4 ps at FF. Flat timing at the SoC may read
  a few picoseconds less, because the SoC's clock edge and extraction
  differ from the block's own.
