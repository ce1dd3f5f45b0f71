==================================
r02: 32 lanes, and the choice of LANES
==================================

.. image:: r02-placed.png
   :width: 640

Synthesis at ``LANES = 32`` gave 36,150 cells (23,156 logic cells, 12,651
registers, 6,105 um2 of standard cells). The group stage doubled to 4,307
cells and the window grew to 15,540 because its ring now rotates by 32
words. Placed, the block held 38,305 standard cells against 31,828 at 16
lanes (r01), so 32 lanes comes nearer the planned 48,000 placed cells, and
``LANES`` is set to 32. The clock tree and hold repair will add to both
figures, and the specification records the planned size as corrected from
these counts.

The first 32-lane placement (r02a) missed 941 ps by 126.5 ps on one group
of paths:

.. code-block:: text

      slack  cells  logic  startpoint                                endpoint
     -126.5     20     12  configuration.active[21]$_SDFFE_PP0P_/QN  monitor.right_zone[10]$_DFF_P_/D
      -97.8     19     12  configuration.active[21]$_SDFFE_PP0P_/QN  monitor.right_zone[11]$_DFF_P_/D
      -48.8     19     11  configuration.active[21]$_SDFFE_PP0P_/QN  monitor.right_zone[8]$_DFF_P_/D

The active configuration sits with the input at the west edge and the
monitor at the east edge, so the edge-zone bound (frame width less edge-zone
width) crossed the die and then went through an 11-bit subtraction in one
cycle. The monitor now keeps local registered copies of the configuration
fields and the frame width. They change only between frames, long before
the next map line reaches the monitor, so the extra cycle changes no
result, and the bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02a
     - r02
   * - setup WNS (ps)
     - -126.5
     - +20.1
   * - setup TNS (ps)
     - -358.2
     - 0
   * - hold worst (ps)
     - -2.4
     - -5.3
   * - standard cells
     - 38,305
     - 38,485
   * - die (um)
     - 220.86 x 139.05
     - 221.02 x 139.05
   * - utilization after placement
     - 56%
     - 55.8%
   * - SLVT share
     - 9.7%
     - 10.1%

The worst paths of r02 are in the group stage, where the prefix and suffix
minima over 32 lanes take 22 logic levels:

.. code-block:: text

      slack  cells  logic  startpoint                         endpoint
       20.1     28     22  group.prefix_a[3][2][4]$_DFF_P_/QN group.suffix_b[1][3]$_DFF_P_/D
       36.1     23     19  group.best_a[1][2]$_DFF_P_/QN      group.index_b[2]$_DFF_P_/D

The two high-fanout drivers that the requirements name have ample slack at
this stage, so nothing was cloned beyond the RTL's own copies:

.. list-table::
   :header-rows: 1

   * - Driver
     - Copies
     - Fanout per copy
     - Worst slack (ps)
   * - ``window.last_phase`` (last-phase select)
     - 32
     - 400 to 407
     - +224.0
   * - ``window.left_hold`` (left word broadcast)
     - 8 of each of the 50 bits (400 registers)
     - 4
     - +288.5

Hold at -5.3 ps is before any hold repair, which comes with the clock tree.
The bench at 32 lanes prints 265.62 Mpixel/s and a latency of 13 cycles on
every measured word, and the placed netlist is proved equal to the RTL.

Not run: clock tree, routing, extraction, sign-off timing.
