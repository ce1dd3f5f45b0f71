=====================
Release notes for 1.0
=====================

Release 1.0 of ``dismon`` is the stereo depth-budget and violation monitor
as one flat ASAP7 hard macro, signed off at 1.0625 GHz (941 ps) in its
frozen outline of 221.02 x 139.32 um. It is run r06 of the layout flow, at
commit 1f04e04, with 39,570 standard cells and eight SRAMs at 32 lanes.
``signoff run signoff/dismon.toml --release`` gave ``SIGNOFF PASS`` on it
with nothing pending, and the project's own checks passed (see the run
record of r06 for the runs and their times).

Contents
========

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
=======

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
===================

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
=================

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
