=======================================
r01: trial synthesis and placement, 16 lanes
=======================================

The first synthesis of the full RTL at ``LANES = 16`` gave 30,024 cells,
of which 18,246 are logic cells and 11,456 registers, in 5,235 um2 of
standard cells besides 9,129 um2 of SRAM macros. The window holds nearly
half of the cells, as the plan expected.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - window
     - 14,320
     - 6,631
     - 2,906
   * - input
     - 3,009
     - 1,279
     - 506
   * - group stage
     - 2,120
     - 586
     - 313
   * - census front ends (each, with 3 SRAMs)
     - 1,656 and 1,658
     - 531
     - 4,396
   * - histogram (with 2 SRAMs)
     - 1,408
     - 386
     - 899
   * - winner
     - 963
     - 353
     - 155
   * - output
     - 873
     - 351
     - 152
   * - monitor
     - 797
     - 233
     - 119
   * - configuration
     - 473
     - 168
     - 72
   * - lanes (each of 16)
     - 161
     - 23
     - 27
   * - total
     - 30,024
     - 11,456
     - 14,365

The floorplan sized from it is 214.11 x 135.00 um. After the scan swap and
timing-driven placement the block held 31,828 standard cells at 55.6%
utilization, with setup WNS +10.3 ps, TNS 0 and hold +3.1 ps at SS on
estimated parasitics and ideal clocks. The worst paths were the uniqueness
product in the winner (``winner.run_second`` to ``winner.term_product``,
+10.3 ps) and the group stage's prefix minima (+78.8 ps). 99.0% of the
registers sit behind a clock gate and SLVT cells were 4.7% after placement.

The planned size is 48,000 placed cells. 31,828 cells before the clock tree
and hold repair is far below it, so the same flow was run at 32 lanes (r02)
to choose ``LANES``.

Not run: clock tree, routing, extraction, sign-off timing.
