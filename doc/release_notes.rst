=============
Release notes
=============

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
