==========================================================================
r16: release 3.0, the first full pass of the UHD derivative
==========================================================================

Run r16 took the derivative (block specification, Release 3.0) from its
patched RTL through synthesis, the floorplan of arrangement B (run r15),
scan, placement, clock tree, routing, the ECO stage, power recovery, fill
and GDS, and then through the whole sign-off in both modes and the
project's own checks. The first sign-off failed on four checks, and the
layout and configuration were mended and signed off again.

.. image:: r16-uhd-routed.png
   :width: 600

The picture is the final layout: the six line SRAMs along the north edge
from the west (left eye's ``lines45``, ``lines23``, ``lines01``, then the
right eye's), the 20 um gap of rows with the histogram's logic, and the two
histogram SRAMs stacked at the east edge. The 32 lanes form the band across
the middle of the free rows.

Layout
======

``make uhd-layout`` at commit 9525d21 runs every stage in about two minutes
(4 threads, 8 for routing). Two faults of the floorplan came out of the
first detailed route and were mended before the layout below:

* 626 spacing faults on M1 and M2 between the rails of the rows in the gap
  and the east edge of ``right_front.lines01``. The rows began at the
  macro's edge, where its obstruction reaches. Rows now stop 0.54 um east
  of a macro. With that change alone the floorplan stopped on its own
  budget (``regions over their density: histogram``), because the
  histogram's region still began at the macro's edge and held 0.54 um
  less of rows than it was sized for. The region now begins where the
  rows do.
* One M4 spacing fault at the pins where the two stacked histogram SRAMs
  met. They now stand 0.48 um (ten M4 tracks) apart, so every pin stays on
  a track.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Cells
   * - synthesis
     - met (estimate)
     -
     - 36,949 standard cells, 6,427.7 um2
   * - placement (scan flops, clock gates, OCV and uncertainty in)
     - +12.9
     - -4.8 (ideal clocks)
     - 39,060 standard cells, 7,582.3 um2, 2,826 taps and end caps, 55.0%
   * - global route, before and after repair
     - -2.4, +39.1
     - -15.1, +7.4
     -
   * - detailed route, extracted
     - +46.3
     - +4.9
     - 0 violations
   * - ECO stage, extracted
     - +46.3
     - +7.9
     -
   * - power recovery, 5 ps guard (commit 9525d21)
     - +5.1
     - +7.7
     - 40,711 standard cells, 0.2% SLVT
   * - power recovery, 25 ps guard (commit beec27c)
     - +25.1
     - +7.7
     - 40,711 standard cells, 0.2% SLVT

The worst placed paths are the group stage's minimum trees
(``group.prefix_a[3][2][2]`` to ``group.suffix_b[2][*]``, 26 cells and 20
logic levels, +12.9 ps), as in release 1.0. The placed slack is within 5%
of the period, so the pass called for no RTL change for long paths.

Routing left no overflow at global route and 474,378 um of wire. The
clock tree puts the registers' arrivals at SS between 297.8 and 340.3 ps,
and the 127 port registers within 18.0 ps of the mean (12.1 ps at FF). At
global route the six line SRAMs are clocked 26.4 to 30.6 ps ahead of their
launching registers at FF, beyond the planned 25 ps, but the two histogram
SRAMs only 1.3 and 6.8 ps ahead. 1,203 hold buffers were added, 320 of
them on paths into the SRAMs.

.. image:: r16-uhd-placed.png
   :width: 45%
.. image:: r16-uhd-congestion.png
   :width: 45%

The placed layout (left) and the congestion of the global route over all
layers (right, ``make uhd-congestion``: blue empty, green 50%, yellow 80%,
red full). M1 to M4 over the macros read full because the SRAMs block
them. No gcell is over its capacity, and 99% are at or below 94%.

First sign-off
==============

``signoff run signoff/dismon_uhd.toml -j 4`` at commit 2a225d8 on the
layout with the 5 ps guard, from 13:00 to 13:46 UTC (45 minutes, peak
about 28 GB with the own checks and CI beside it):

.. code-block:: text

   ERROR  frozen       0 of 1 items passed
   FAIL   slack        35 of 36 items passed
           fail setup/func/SS: -0.013808 ns (at least 0), winner.run_second[0]$_DFFE_PP_/QN
           to winner.term_product[8]$_DFFE_PP_/D; 1 of 27673 endpoints miss
   FAIL   faults       6 of 8 items passed
           fail uhd_line_number_11_bits: bench:run/test=empty fails without the fault too
           fail uhd_frame_number_8_bits: no item of bench:run/test=empty went from pass to fail
   ERROR  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dismon_uhd
   SIGNOFF FAIL dismon_uhd (not signed off): 27 passed; failed: frozen, slack, faults, record;
   not applicable: antenna, rebuilt, levels

Every other check passed: lock, size, structure, design, placement, LVS,
crossings, equiv, parasitics, electrical, corners, grid, exceptions,
constrained, clocks, SDC, routing, bench, macros, coverage, power, IR drop,
gatesim (24 of 24), DRC (101 of the die's 504 windows), mutants, rtl and
goals. The failing checks by class:

* Configuration (frozen): the check reads release 1.0's final layout with
  the derivative's LEFs, which lack release 1.0's ``fakeram_256x128``, and
  stopped on the first SRAM of that layout. The configuration now lists
  that SRAM with its LEF only, and says why. A run of ``frozen`` and
  ``macros`` alone then passed: ports and pin order as release 1.0's, and a
  note that the listed SRAM is not placed.
* Timing (slack): one endpoint of the winner's product register missed
  setup by 13.8 ps at SS. The path runs through cells that power recovery
  had moved to RVT, and the recovery stage had read it at or above its
  5 ps guard, so the sign-off read it 18.9 ps worse. The derivative's
  recovery now holds setup 25 ps above the target. On the same routed
  layout the sign-off's slack check then read +8.4 ps of setup and +7.4 ps
  of hold, for 2.5 uW more leakage at SS (0.4445 against 0.4420 mW).
* Test data (faults): the two faults named on the ``empty`` run found it
  failing in their copies of the project without the fault too. The
  project is over 3 GB, so the copies leave out built files over 1 MB, and
  the ``empty`` case's stimulus and expected words are 3.2 MB each. The
  faults now name those two files under ``needs``.
* Record: the derivative had no row in ``runs/signoff.csv``.

The own checks (``make uhd-checks``) on the same layout all passed:

.. code-block:: text

   PASS check-xprop rtl: no unknown control output from cycle 5 to 4542
   PASS check-xprop netlist: no unknown control output from cycle 5 to 4542
   PASS check-scan: scan flops 12821, on chains 12821, other flops 0, spare flops set apart 44,
        16 chains, 256 bits each shifted through
   PASS check-gating: 12662 of 12821 flops behind a clock gate (98.8%, at least 90%)
   PASS check-vt: 62 of 40403 standard cells are SLVT (0.2%, at most 35%)
   PASS check-utilisation: start of placement 54.4% (24905 of 45818 um2) against 54% within
        1 point, final 55.3%
   PASS check-power: idle standard-cell power 5.2% of full load, at most 15% (1.246 against
        24.077 mW; SS corner, extracted parasitics, clock 0.941 ns)
   PASS check-xprop-whole rtl and netlist: all 3924 beats, 800 map words and 10 reports through
   PASS check-sram-derate: setup at SS through the SRAMs +100.3 ps with their delays 1.50 times late
   check_floorplan: build/uhd/final/dismon.def passes

The flow's own proof of the final netlist against the RTL
(``make uhd-equivalence``) gave EQUIVALENT in 27 s.

Second sign-off
===============

The layout was built again at commit 40227b5 with the 25 ps guard (power
recovery and fill only, since nothing before them changed; the final DEF
equals the one checked above by MD5) and signed off with ``--record``
from 13:53 to 14:37 UTC (44 minutes, with CI beside it in a memory
cgroup):

.. code-block:: text

   PASS   frozen       2 of 2 items passed
   PASS   slack        36 of 36 items passed
   PASS   faults       8 of 8 items passed
   N/A    record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dismon_uhd: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (5 ps guard)
     - Second sign-off (25 ps guard)
   * - setup at SS
     - -13.8 ps (``winner.run_second[0]`` to ``winner.term_product[8]``)
     - +8.4 ps (the same path)
   * - hold at FF
     - +7.4 ps
     - +7.4 ps (``window.left_hold[3][25]`` to ``window.ring[13][3][33]``)
   * - shift mode setup at SS
     - not recorded
     - +4,638 ps
   * - port register skew at SS, TT, FF
     - not recorded
     - 17.9, 13.6, 11.9 ps (at most 47.1)
   * - clock slew at TT
     - not recorded
     - 28.5 ps (at most 60)
   * - static IR drop, VDD and VSS
     - passed
     - 1.34% and 1.18% (at most 3%, estimate), worst at the lower
       histogram SRAM
   * - workload power at TT
     - 87.134 mW
     - 87.139 mW, of which the SRAMs' stated 56.87 mW (estimate)
   * - DRC
     - 0 on 101 of 504 windows
     - 0 on 101 of 504 windows
   * - wire, vias
     - 474,396 um
     - 474,396 um, 448,886 vias, 0 router violations

Every planted fault was caught: the six RTL faults by the named bench runs
(``empty``, ``workload`` and ``widths``), the turned macro by the
floorplan check and the dropped rows by the utilization check. The figures
in ``runs/signoff.csv`` are this run's.

Two more DRC draws on the same GDS (``signoff run signoff/dismon_uhd.toml
--only drc --seed 2`` and ``--seed 3``, 11 minutes each) passed with 0
violations. ``scripts/drc_windows.py`` matched the three draws' window GDS
files to the 28 x 18 grid of the die's 504 windows:

.. code-block:: text

   build/signoff/dismon_uhd/drc: 101 windows, 101 distinct, 0 unsure, 101 not drawn before, 101 of 504 so far
   seed 2: 101 windows, 101 distinct, 1 unsure, 57 not drawn before, 158 of 504 so far
   seed 3: 101 windows, 101 distinct, 1 unsure, 35 not drawn before, 193 of 504 so far
   windows at least half over an SRAM: 214, drawn 32
   windows over the 6 channels between SRAMs: 15, drawn 7
   densest tenth of the other windows (cell density 0.60 to 0.67): 29, drawn 27

The draws favour the cell band, as on the earlier releases. The line SRAMs'
4.06 um channels lie inside windows that are mostly over an SRAM, so they
count among the 214, of which 32 were drawn.

The floorplan's channel sizing was seen to stop on a bad setting: with the
widest channel allowed set to 3 um in a scratch copy, the floorplan stage
ended with ``slot {left_front.lines45.memory} needs a channel wider than 3.0
um for 546 tracks``. Its pin-order check has not been seen to fail, since
the pins are placed from release 1.0's own order.

Releases 1.0 to 2.2
===================

No released or locked file changed. In a clean clone of commit 36f2c38,
``make build/flow/final/dismon.gds eco-layout grade-layout grade-lp-layout
grade-eco-layout`` rebuilt the five released layouts in 13 minutes with the
same final DEFs as run r14 (MD5 32f4279d, edd8950a, 3b268f15, f18690b5 and
5e0d83c3 for 1.0, 1.1, 2.0, 2.1 and 2.2). Their sign-off runs were not
repeated.

Not checked here: the derivative's views (none are built yet), the 311
windows that no draw took, timing and power of the SRAMs beyond their
typical abstract models, and a second placement seed of the full RTL.
