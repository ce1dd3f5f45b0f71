========================================================
r03: scan, clock tree, routing, GDS and the whole sign-off
========================================================

.. image:: r03-routed.png
   :width: 640

Run r03 took the 32-lane design of r02 from the sources through synthesis,
floorplan, power grid, scan swap and stitching, placement, clock tree,
global and detailed routing, fill, the GDS merge and the hand-off views
(``make signoff SIGNOFF_FLAGS=--record`` at 4 threads, detailed routing at
8), then ran the whole sign-off in the ``func`` and ``shift`` modes and the
project's own checks. The layout and sign-off inputs are those of commit
f561d11; the own checks ran with the power check of commit cc86bb7, which
reads the final extraction. The sign-off figures are in ``runs/signoff.csv``,
written by this run.

Result: ``SIGNOFF PASS dismon: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and all six own checks passed.

Stages
======

Timing at SS with 5% OCV and 28 ps setup uncertainty, hold at the worse of
SS and FF. Up to global routing the parasitics are estimates; the final row
is extracted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold worst (ps)
     - Standard cells
     - Area (um2)
     - SLVT
   * - placement (ideal clocks)
     - +37.9
     - 0
     - +0.2
     - 38,657
     - 7,482
     - 5.3%
   * - clock tree, after repair
     - +26.8
     - 0
     - +10.0
     - 41,546
     - 7,778
     - 4.9%
   * - global route, after repair
     - +72.0
     - 0
     - +9.8
     - 42,142
     - 7,842
     - 4.2%
   * - final, extracted
     - +77.7
     - 0
     - +7.6
     - 42,142
     - 7,842
     - 4.2%

Hold repair inserted 2,388 buffers after the clock tree and 921 after global
routing. Detailed routing ended with 0 violations. Utilization was 54.6% at
the start of placement (after the scan swap) and 56.7% routed.

Global routing met the adjusted capacity on every edge but 164, which exceed
it by 169 tracks in all (M2, M4 and M6, in the lane array). Every one of
those edges still had free tracks, and detailed routing closed them with no
violation, so the run went on; it remains listed as open in the README.

Clock tree
==========

From the project's clock report on the extracted layout (arrival midway
between early and late):

.. code-block:: text

   corner   registers    min_ps   mean_ps    max_ps spread_ps    port_regs worst_port_off_mean_ps
   slow         12651     255.1     275.7     308.2      53.1          127 -11.8 output_unit.disp_write[2]$_SDFFE_PP0P_/CLK
   fast         12651     146.7     160.2     181.2      34.5          127 +10.0 input_unit.port_data[7]$_DFF_P_/CLK

Each SRAM clock buffer was fed from the level of its own gated branch
nearest the registers' mean. With placement estimates the eight SRAM clock
pins then lay between 16.1 ps before and 7.0 ps after the mean.

Sign-off excerpts
=================

.. code-block:: text

   slack        setup/func/SS: 0.087128 ns (at least 0), m_axis_rpt_tready to output_unit.rpt_count[1]$_SDFF_PP0_/D
   slack        hold/func/FF: 0.007581 ns (at least 0), lanes[4].lane.cost[0]$_SDFF_PP1_/QN to lanes[27].lane.quarter[3][2]$_DFF_P_/SI
   slack        setup/shift/SS: 4.785 ns (at least 0), scan_lockup_0/Q to input_unit.beat_user[0]$_DFFE_PP_/SI
   clocks       port_skew/func/SS/clk: 0.029897 ns (at most 0.04705), histogram.near_product[15]$_SDFFE_PP0P_/CLK at 0.306, mean 0.2761
   clocks       slew/func/TT: 30.043 ps (at most 60), lanes[10].lane.quarter[1][2]$_DFF_P_/CLK; 0 of 12655 pins over
   routing      rules: 0 violations
   lvs          opens: 0 of 44490 nets open
   drc          deck: ran 258 rules
   ir           drop/VDD: 1.3926 % (at most 3), 9.75 mV at histogram.banks[1].bank.memory (215.752, 117.408)
   ir           drop/VSS: 0.74357 % (at most 3), 5.21 mV at clkbuf_leaf_38__0004_ (58.806, 10.8)
   power        total: 71.82 mW on the run test=workload, mode func, corner TT
   equiv        registers: 12658 of 12658 registers' next states proved equal to the synthesised netlist
   rtl          registers: 11786 of 12340 registers' next states proved equal to the RTL
   rtl          random: 0 differences from the RTL in 64 random runs of 20000 cycles
   gatesim      final/test=workload: passes from seed1, seed2, seed3, ones
   coverage     lines: 98.623 % (at least 90), 931 of 944 covered
   coverage     branches: 98.489 % (at least 90), 391 of 397 covered
   mutants      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants      control: 100 % (at least 70), 20 of 20 caught
   goals        bench_mpixel_per_s: 265.62 (at least 132.8)
   SIGNOFF PASS dismon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the run did not judge, as its notes say:

- Antenna: the kit has no antenna rules (neither its technology LEF nor its
  cell LEFs carry any), so no antenna repair was run and the check does not
  apply.
- LVS: the kit has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs are black boxes taken
  as their LEF pins, in DRC too.
- DRC: the deck ran on 65 of the die's 322 windows; other windows need
  another draw (``--seed``).
- The RTL comparison is not a full proof: 554 of its 38,018 compare points,
  the lanes' popcount quarter registers that synthesis joins with equal
  bits, rest on 64 random runs of 20,000 cycles with no difference. The
  synthesized netlist is proved equal to the final netlist in full.
- Equivalence compares only with ``scan_en = 0``; the scan chains are
  checked by the project's own scan-shift simulation.
- Power and IR drop: the SRAMs' power is what their Liberty states, and
  activity comes from a run without cell delays, so glitch power is left
  out. The IR figures take the M9 pins as ideal supplies.
- Timing through the SRAMs rests on their typical-only views, with the 10%
  derate of the constraints.

Own checks
==========

.. code-block:: text

   PASS check-xprop rtl: no unknown control output from cycle 5 to 4542
   PASS check-xprop netlist: no unknown control output from cycle 5 to 4542
   chains 16, flops per chain 786 to 791, lockup latches 4, repeaters 2486, scan flops on chains 12651 of 12651, other flops 0
   PASS check-scan: scan flops 12651, on chains 12651, other flops 0, 16 chains, 256 bits each shifted through
   PASS check-gating: 12496 of 12651 flops behind a clock gate (98.8%, at least 90%)
   PASS check-vt: 1760 of 42142 standard cells are SLVT (4.2%, at most 35%)
   PASS check-utilisation: start of placement 54.6% (16401 of 30019 um2) against 54% within 1 point, final 56.7%
   PASS check-power: idle standard-cell power 6.3% of full load, at most 15% (1.637 against 26.012 mW; SS corner, extracted parasitics)

The idle figure is an estimate at SS from the final netlist's extraction and
the workload's busy and idle windows; the same check on the placed layout
with placement estimates and ideal clocks gave 9.3% before the tree was
built.

High-fanout drivers, routed
===========================

.. list-table::
   :header-rows: 1

   * - Driver
     - Copies
     - Fanout per copy
     - Worst slack, r02 placed (ps)
     - Worst slack, r03 routed (ps)
   * - ``window.last_phase`` (last-phase select)
     - 32
     - 400 to 407
     - +224.0
     - +196.1
   * - ``window.left_hold`` (left word broadcast)
     - 8 of each of the 50 bits (400 registers)
     - 4
     - +288.5
     - +213.6

Neither needed a clone beyond the RTL's own copies.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (placed)
     - r03 (routed, signed off)
   * - setup WNS at SS (ps)
     - +20.1 (estimate)
     - +87.1 (sign-off)
   * - hold worst (ps)
     - -5.3 (before repair)
     - +7.6 at FF (sign-off)
   * - standard cells
     - 38,485
     - 42,142
   * - standard-cell area (um2)
     - 7,500
     - 7,842
   * - die (um)
     - 221.02 x 139.05
     - 221.02 x 139.32
   * - SLVT share
     - 10.1%
     - 4.2%
