=================
Integration notes
=================

These notes are for the team that places ``dismon`` in the analyzer SoC,
which carries four copies of it, one for each stereo input pair. The port
behaviour is in the interface specification and the design in the block
specification.

Release 3.0, the UHD derivative (in progress)
=============================================

Release 3.0 is a second hard macro for the UHD inputs, with lines of 128 to
3840 pixels and frames of up to 2160 lines (2160p30), at 941 ps. It has
release 1.0's ports, port widths, timing budgets and reset, and its pins lie
on release 1.0's edges in release 1.0's order along each edge. Its outline
is new and larger: a die of 272.38 x 171.72 um (46,772 um2) against
221.02 x 139.32 um, so the pins stand at new places. No views are handed
off yet. The outline is fixed at the derivative's RTL freeze (block
specification, Release 3.0), and the views follow its closure.

The report layout changes for every stream, HD streams included
(interface specification, Release 3.0). Every field of release 2.2 keeps
its bits. Bit 15 and bits 63:62 carry the twelfth bits of the line number
(or map-line count), the valid count (or flagged-line count) and the
edge-zone count (or empty-line count), and the frame number narrows to
bits [61:56], modulo 64. A host that reads release 2.2's reports must mask
bits 15 and 63:62 and take the frame number modulo 64. From the 65th frame
after a reset, an HD stream's reports differ from release 2.2's in bits
63:62. The disparity map, the latency of 13 cycles and the configuration
packet are unchanged.

Release 2.2
===========

Release 2.2 is release 2.1 with three new power-on defaults of the
configuration, made as a metal-only ECO on 2.1's final layout. It drops
into 2.1's place with the same outline, pins, pin layers and pin order, the
same cells and the same clock tree, at 833 ps. Take all nine views of
``handoff-2.2/`` in place of 2.1's: the LEF, both Liberty views, both SDC
files and the four budget files. They are built by ``make
grade-eco-handoff`` into ``build/grade_eco/handoff/`` and copied by ``make
grade-eco-handoff-views``. The views differ from 2.1's only in the first
line and by up to 0.04 ps in a few Liberty figures, and the smallest setup
and hold slacks at the pins stay 12.6 and 31.2 ps. The workload's power at
TT is 79.141 mW, against 2.1's 79.138 mW (run r13).

Software sees the change only in frames that start before the first
configuration packet after power-on or after a reset. From that packet on,
release 2.2 gives the outputs of 2.1 cycle for cycle, so a host that sends
a packet before the first frame after every reset sees no change. Before
that packet, the new defaults move these outputs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Default
     - What moves before the first packet
   * - ``u`` 3, was 2
     - More pixels are rejected, so fewer map words carry the valid bit.
       The valid counts, percentiles and edge-zone counts of the line
       reports, and the flags tested on them, follow.
   * - ``E`` 96, was 64
     - The edge zones are 32 pixels wider on each side, so the line
       reports' edge-zone counts and edge flags, and the frame report's
       edge flag, rise.
   * - ``divergence_limit`` 32, was 40 (quarter pixels)
     - The divergence flag of the line and frame reports is raised from a
       far percentile of 33 quarter pixels on, instead of 41.

For example, in the testbench's reset case a plane at -6 pixels over
columns 64 to 95 of a 256-pixel frame gives the first line report an
edge-zone count of 33 under 2.2's defaults, against 1 under 2.1's.

Release 2.1
===========

Release 2.1 is release 2.0 laid out again with fewer hold buffers, its
power recovered where timing has slack, and a pool of spare cells for
metal-only ECOs. It has the function, RTL and period of release 2.0 and
drops into the same place. Release 2.1 is commit c86abf7, whose release
run gave ``SIGNOFF PASS`` for all four releases (runs r11 and r12). What
changes for integration:

* The outline, the pins, their layers and their order are those of 1.0
  and 2.0, and the sign-off holds them to 1.0's final layout.
  ``handoff-2.1/dismon.lef`` equals ``handoff-2.0/dismon.lef`` below its
  first line except for four lines: the obstruction now also lists the
  RVT implant layers (``RVTN``, ``RVTP``) over the whole block, as it
  lists the LVT and SLVT ones. The routing obstructions are the same.
* ``handoff-2.1/dismon_func.sdc`` and ``dismon_shift.sdc`` differ from
  2.0's only in the register named as the reference pin of the budgets.
  The period stays at 833 ps.
* The Liberty views and the budgets from the ``clk`` pin are new, because
  the clock tree is later: the mean arrival from the pin is 250.7 ps at SS
  and 147.4 ps at FF, against 221.6 and 129.6 ps in 2.0. An input at SS,
  for example, must now settle 375 + 250.7 = 625.7 ps after the edge at
  ``clk``, and hold 147.4 ps at FF. An SoC closed on 2.0's views must be
  timed again with 2.1's.
* The workload's power at TT is 79.14 mW against 79.64 mW (sign-off,
  runs r11 and r09). The standard-cell figures are in the table below.
* 224 spare cells sit in 16 clusters for metal-only ECOs (below).

``make check-ports PORT_VIEWS=handoff-2.1`` passes. The smallest setup
slack at the pins is 12.6 ps (``m_axis_rpt_tready`` at SS, 34.9 ps in
2.0) and the smallest hold slack 31.2 ps (``scan_in[*]`` at FF, 21.9 ps
at ``s_axis_*`` in 2.0). Worst slacks by port group, from
``scripts/check_ports.py`` on both folders:

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Release 2.0, setup / hold (ps)
     - Release 2.1, setup / hold (ps)
   * - ``s_axis_*``
     - SS
     - 233.2 / 63.3
     - 182.1 / 91.0
   * - ``s_axis_*``
     - FF
     - 325.3 / 21.9
     - 301.7 / 33.3
   * - ``rst_n``
     - SS
     - 68.6 / 57.4
     - 31.2 / 67.5
   * - ``rst_n``
     - FF
     - 183.0 / 28.1
     - 167.1 / 32.6
   * - ``m_axis_disp_tready``
     - SS
     - 59.9 / 67.6
     - 20.3 / 74.4
   * - ``m_axis_disp_tready``
     - FF
     - 203.8 / 28.2
     - 185.1 / 31.9
   * - ``m_axis_rpt_tready``
     - SS
     - 34.9 / 68.5
     - 12.6 / 94.9
   * - ``m_axis_rpt_tready``
     - FF
     - 149.1 / 29.7
     - 140.3 / 40.4
   * - ``scan_in[*]``
     - SS
     - 133.5 / 37.0
     - 66.7 / 74.3
   * - ``scan_in[*]``
     - FF
     - 228.1 / 23.1
     - 203.5 / 31.2
   * - ``s_axis_tready``
     - SS
     - 247.2 / 142.1
     - 247.3 / 144.5
   * - ``s_axis_tready``
     - FF
     - 331.5 / 72.3
     - 333.4 / 70.4
   * - ``m_axis_disp_*``
     - SS
     - 231.0 / 84.1
     - 228.7 / 87.3
   * - ``m_axis_disp_*``
     - FF
     - 304.2 / 41.5
     - 307.8 / 37.6
   * - ``m_axis_rpt_*``
     - SS
     - 135.0 / 65.1
     - 133.1 / 70.9
   * - ``m_axis_rpt_*``
     - FF
     - 211.1 / 31.9
     - 208.5 / 34.1
   * - ``scan_out[*]``
     - SS
     - 100.5 / 123.5
     - 63.4 / 157.4
   * - ``scan_out[*]``
     - FF
     - 201.7 / 59.0
     - 198.9 / 73.4

Standard-cell power with the workload at 833 ps, from the project's power
runs on the final netlists with the flow's extraction (runs r10 and r11;
the SRAMs' own figures are estimates and are those of release 2.0):

.. list-table::
   :header-rows: 1

   * - Standard-cell power, busy / idle (mW)
     - Release 2.0 (r10)
     - Release 2.1 (r11)
   * - SS
     - 28.39 / 1.94 (6.8%)
     - 27.30 / 1.34 (4.9%)
   * - TT
     - 33.83 / 1.03 (3.1%)
     - 33.37 / 1.02 (3.1%)
   * - FF
     - 44.32 / 1.25 (2.8%)
     - 43.59 / 1.30 (3.0%)

Spare cells
-----------

Each cluster holds two NAND2x1, two NOR2x1, one each of AND2x2, OR2x2,
XOR2x2 and AO22x1, two INVx2, one BUFx2 and two SDFHx1, all LVT, with a
TIELOx1 that ties every input low. The lane band has eight clusters, the
control (input unit and configuration, west) four and the output (output
unit and monitor, east) four. Instances are named
``spare_REGION_N_KINDm`` (for example ``spare_control_2_nand1``), and
``build/grade_lp/place/spares.txt`` lists the clusters' places. The spare
flops' clocks are those of the leaf of the nearest design flop whose clock
is free or behind a root gate alone (``build/grade_lp/cts/spare_clocks.txt``):
the 16 in the lane band are on ``winner_gate``, the others on the free
clock or ``front_gate``. An ECO that uses a spare renames it, because the
project's scan and gating checks set a cell apart as a spare only by its
``spare_`` name and tied inputs, and fail on a spare flop whose data or
scan input is no longer tied. The pool takes 28.5 um2 and 0.27 uW of
leakage.

The 2.1 views are built by ``make grade-lp-handoff`` into
``build/grade_lp/handoff/`` and copied by ``make grade-lp-handoff-views``.

Release 2.0
===========

Release 2.0 is a second macro with the function of release 1.1, laid out
again for a clock of 833 ps (1.2 GHz). It drops into the place of 1.0 or
1.1 in the SoC floorplan. What integration sees:

* ``func`` runs at 833 ps. ``shift`` stays at 10 ns, and every port budget
  of the table below stays as it is in absolute time, so the scaler and the
  fabric port keep their own budgets.
* The outline, the pins, their layers and their order are those of 1.0, and
  ``handoff-2.0/dismon.lef`` equals ``handoff-1.1/dismon.lef`` line for line
  below its first line. The sign-off holds the ports, pins, pin order and
  outline to 1.0's final layout.
* ``handoff-2.0/dismon_func.sdc`` differs from 1.1's only in the period.
  The Liberty views and the budgets from the ``clk`` pin are new, because
  the clock tree is faster: the mean arrival from the pin is 221.6 ps at SS
  and 129.6 ps at FF, against 258.3 and 152.4 ps in 1.1. An input at SS,
  for example, must now settle 375 + 221.6 = 596.6 ps after the edge at
  ``clk``.
* The latency of 13 cycles with the output ready is 10.83 ns at 833 ps
  (12.23 ns at 941 ps). The reset must still be low for 16 cycles
  (13.3 ns), and ``s_axis_tready`` rises 258 cycles (215 ns) after the
  edge that samples it high.
* At 1.2 GHz and 32 lanes the block carries 300 Mpixel/s.

Take ``handoff-2.0/`` for a copy of release 2.0 at any period from 833 ps
up, with the SoC's own clock period in place of the budget files' 833 ps
when it runs slower. Liberty arcs do not depend on the period, and hold at
the ports does not either. Take ``handoff-1.1/`` for a copy of release 1.1,
which is signed off at 941 ps only. The 2.0 views are built by ``make
grade-handoff`` into ``build/grade/handoff/`` and copied by ``make
grade-handoff-views``.

Port timing of release 2.0
--------------------------

``make check-ports PORT_VIEWS=handoff-2.0`` passes. Against 1.1 the setup
slacks at the pins fell by 55 to 112 ps at the inputs and by 89 to 124 ps
at the outputs (SS), because the period lost 108 ps. The smallest setup slack
at the pins is 34.9 ps (``m_axis_rpt_tready`` at SS) and the smallest
hold slack 21.9 ps (``s_axis_*`` at FF). Inside the block the worst setup
slack at sign-off is +24.5 ps at SS and the worst hold slack +7.6 ps at FF
(run r09).

.. Generated by scripts/check_ports.py --rst from the views in handoff-2.0/, with transitions up to 40 ps

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Input delay, max / min (ps)
     - Setup / hold (ps)
     - Slack, setup / hold (ps)
   * - ``m_axis_disp_tready``
     - SS
     - 646.6 / 221.6
     - 98.5 / 146.0
     - 59.9 / 67.6
   * - ``m_axis_disp_tready``
     - FF
     - 554.6 / 129.6
     - 46.6 / 93.4
     - 203.8 / 28.2
   * - ``m_axis_rpt_tready``
     - SS
     - 736.6 / 221.6
     - 33.5 / 145.1
     - 34.9 / 68.5
   * - ``m_axis_rpt_tready``
     - FF
     - 644.6 / 129.6
     - 11.3 / 91.9
     - 149.1 / 29.7
   * - ``rst_n``
     - SS
     - 691.6 / 221.6
     - 44.8 / 156.2
     - 68.6 / 57.4
   * - ``rst_n``
     - FF
     - 599.6 / 129.6
     - 22.4 / 93.5
     - 183.0 / 28.1
   * - ``s_axis_*``
     - SS
     - 596.6 / 221.6
     - -24.9 / 150.3
     - 233.2 / 63.3
   * - ``s_axis_*``
     - FF
     - 504.6 / 129.6
     - -24.9 / 99.7
     - 325.3 / 21.9
   * - ``scan_en``
     - SS
     - held by the mode
     -
     -
   * - ``scan_en``
     - FF
     - held by the mode
     -
     -
   * - ``scan_in[*]``
     - SS
     - 691.6 / 221.6
     - -20.1 / 176.6
     - 133.5 / 37.0
   * - ``scan_in[*]``
     - FF
     - 599.6 / 129.6
     - -22.7 / 98.5
     - 228.1 / 23.1

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Output delay, max / min (ps)
     - Clock to output, max / min (ps)
     - Slack, setup / hold (ps)
   * - ``m_axis_disp_*``
     - SS
     - 203.4 / -221.6
     - 370.6 / 313.7
     - 231.0 / 84.1
   * - ``m_axis_disp_*``
     - FF
     - 295.4 / -129.6
     - 205.4 / 179.1
     - 304.2 / 41.5
   * - ``m_axis_rpt_*``
     - SS
     - 293.4 / -221.6
     - 376.6 / 294.7
     - 135.0 / 65.1
   * - ``m_axis_rpt_*``
     - FF
     - 385.4 / -129.6
     - 208.5 / 169.5
     - 211.1 / 31.9
   * - ``s_axis_tready``
     - SS
     - 153.4 / -221.6
     - 404.4 / 371.7
     - 247.2 / 142.1
   * - ``s_axis_tready``
     - FF
     - 245.4 / -129.6
     - 228.1 / 209.9
     - 331.5 / 72.3
   * - ``scan_out[*]``
     - SS
     - 248.4 / -221.6
     - 456.1 / 353.1
     - 100.5 / 123.5
   * - ``scan_out[*]``
     - FF
     - 340.4 / -129.6
     - 262.9 / 196.6
     - 201.7 / 59.0

Power of release 2.0
--------------------

The figures come from the workload run of the testbench on the grade's
final netlist with the bench's clock at 833 ps, so the same cycles as at
941 ps are timed against the grade's clock (``+period_ns``, the design's
period). Each window's power is taken with the parasitics that the flow
extracted from the final layout (run r10). The SRAMs' own figures rest on their abstract models and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 941 ps (r06)
     - Release 2.0 at 833 ps (r10)
   * - Standard-cell power busy / idle, SS (mW)
     - 24.82 / 1.61 (6.5%)
     - 28.39 / 1.94 (6.8%)
   * - Standard-cell power busy / idle, TT (mW)
     - 29.82 / 0.99 (3.3%)
     - 33.83 / 1.03 (3.1%)
   * - Standard-cell power busy / idle, FF (mW)
     - 39.11 / 1.23 (3.2%)
     - 44.32 / 1.25 (2.8%)
   * - SRAM power busy, at the limits' figures (mW, estimate)
     - 17.0 (2.5 and 1 mW a macro)
     - 19.24 (2.83 and 1.13 mW a macro)
   * - SRAM power busy / idle, SRAM models (mW, estimate)
     - 23.95 / 1.03
     - 26.92 / 1.03
   * - Four copies, one busy and three idle, SS / TT / FF (mW, estimate)
     - 56.7 / 59.8 / 69.8
     - 56.5 / 59.3 / 70.4

The four-copy figures of release 2.0 take the busy copy's SRAMs at the
limits' figures and the idle copies' SRAMs at the models' idle figure. With
the models' busy figure instead they are 64.2, 67.0 and 78.1 mW. Release
1.0's four-copy figures used the models' figures throughout, and release
1.1's standard-cell figures at SS are within 0.01 mW of 1.0's (run r07).

Release 1.1
===========

Release 1.1 is a functional ECO on the routed layout of release 1.0. It
changes what the block does after a stream that breaks the interface rules,
and nothing else that integration sees:

* The outline, the pins, their layers and their order are those of 1.0.
  ``handoff-1.1/dismon.lef`` and both plain SDC files equal their 1.0 copies
  in ``handoff/`` line for line below their first line.
* The Liberty views of ``handoff-1.1`` are new. No port arc moved by more
  than 2.6 ps against 1.0 at SS or FF (``make check-ports`` on both
  folders). The budgets from the ``clk`` pin are unchanged, since the
  clock tree's mean arrival is unchanged.
* After any stream that breaks the rules the next start of frame now opens a
  frame whose outputs are those of a legal stream. In 1.0 a line that lost
  its ``tlast`` could stop the input until a reset, and so could a frame
  whose first line was cut short right after another frame. Software that
  reset a channel on such a stop needs no change, since a reset still
  recovers.
* After a scan cut short the histogram banks are cleared once more after the
  frame report. The input is not held for it, and legal streams never start
  it, so throughput, latency and power are those of 1.0.

The 1.1 views are built by ``make eco-handoff`` into ``build/eco/handoff/``
and copied by ``make eco-handoff-views``. The figures of release 1.1 are in
its release notes and in run record r07.

Outline and pins
================

The block is a rectangle of 221.02 x 139.32 um (about 1.6:1), long side
east-west, with its eight SRAMs in a row along the north edge. Pins are on
the edges that face their partners:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Partner
   * - west
     - ``s_axis_*`` (M4)
     - the scaler, which abuts the block
   * - east
     - ``m_axis_disp_*``, ``m_axis_rpt_*`` (M4)
     - the fabric port, across the die
   * - south, middle
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (M5)
     - clock, reset and test control

The block routes its signals on M2 to M7 and leaves M8 and M9 to its power
grid, whose M9 straps (1.6 um wide, 21.6 um pitch) are the ``VDD`` and
``VSS`` pins. The SoC's grid should land on those straps. The block's own
static drop limit is 3% per rail, so the SoC must keep the drop above the
block within its own share.

Timing at the boundary
======================

The block's constraints give every port a budget counted from the mean
clock arrival at the block's registers, in a period of 941 ps in ``func``
and 10 ns in ``shift``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_axis_*``
     - 375
     - 375
   * - ``m_axis_disp_*``
     - 425
     - 425
   * - ``m_axis_rpt_*``
     - 515
     - 515
   * - ``rst_n``, ``scan_*``
     - 470
     - 470
   * - every port in ``shift``
     - 3000
     - 3000

The minimum delay is 0 on every port. Every input is assumed to be driven
by ``BUFx2_ASAP7_75t_L`` and every output to see 10 fF. Every port has a
register next to it, with the two exceptions that the interface
specification names (``s_axis_tready`` and the reset of the output
``tvalid`` flops), so the SoC sees one register stage at each port.

Budgets from the clk pin
------------------------

An SoC timing run reads the block as its Liberty view, whose arcs start at
the ``clk`` pin. The register whose clock pin the block's own SDC names as
the reference of its budgets does not exist there, so the hand-off also holds the
budgets counted from the ``clk`` pin, one file for each mode and corner
(``dismon_budget_func_ss.sdc`` and so on). Each delay is moved by the
tree's mean arrival at that corner, taken from the pin with an ideal edge:
input delays grow by it and output delays shrink by it. A minimum delay of
0 therefore becomes the arrival itself on an input and its negative on an
output. For example, with an arrival of 258.3 ps at SS, the scaler's data
must reach ``s_axis_tdata`` no later than 375 + 258.3 = 633.3 ps after the
rising edge at ``clk`` and must not change before 258.3 ps. These files
keep the clock, the uncertainties, the case analysis of ``scan_en``, the
drivers and the loads. They leave out the block's derates and its
propagated clock, which the Liberty arcs already contain, and the driving
cell on ``clk``, which would move the edge that the delays count from. The
reference-pin SDC (``dismon_func.sdc``, ``dismon_shift.sdc``) stays the one
to read when the block is timed flat from its netlist and SPEF.

Port check
----------

``make check-ports`` reads the committed views and holds every port to the
budgets from the pin. An input's setup plus its maximum delay must fit in
the period less the 28 ps setup uncertainty, and its minimum delay must
exceed its hold by the 8 ps hold uncertainty. An output's clock-to-output
is held to its output delays in the same way. Each arc is taken at its
worst over transitions up to 40 ps on the data pin and on ``clk``, at the
10 fF load. Ports of one stream and direction share a row, which shows the
worst bit. ``scan_en`` has no arc in the views, because ``func`` holds it
at 0, and the views hold ``func`` only, so the ``shift`` budgets are handed
off but not checked against a view.

The tables below come from the views of run r06, the layout of release
1.0 (commit 1f04e04), on which ``make check-ports`` passes:

.. Generated by scripts/check_ports.py --rst from the views in handoff/, with transitions up to 40 ps

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Input delay, max / min (ps)
     - Setup / hold (ps)
     - Slack, setup / hold (ps)
   * - ``m_axis_disp_tready``
     - SS
     - 683.3 / 258.3
     - 70.5 / 169.7
     - 159.2 / 80.6
   * - ``m_axis_disp_tready``
     - FF
     - 577.4 / 152.4
     - 24.9 / 113.2
     - 310.7 / 31.2
   * - ``m_axis_rpt_tready``
     - SS
     - 773.3 / 258.3
     - 49.7 / 175.7
     - 90.0 / 74.6
   * - ``m_axis_rpt_tready``
     - FF
     - 667.4 / 152.4
     - 14.9 / 115.3
     - 230.7 / 29.1
   * - ``rst_n``
     - SS
     - 728.3 / 258.3
     - 14.1 / 180.2
     - 170.6 / 70.1
   * - ``rst_n``
     - FF
     - 622.4 / 152.4
     - 3.9 / 111.7
     - 286.7 / 32.7
   * - ``s_axis_*``
     - SS
     - 633.3 / 258.3
     - -49.8 / 186.5
     - 329.5 / 63.8
   * - ``s_axis_*``
     - FF
     - 527.4 / 152.4
     - -38.5 / 119.6
     - 424.1 / 24.8
   * - ``scan_en``
     - SS
     - held by the mode
     -
     -
   * - ``scan_en``
     - FF
     - held by the mode
     -
     -
   * - ``scan_in[*]``
     - SS
     - 728.3 / 258.3
     - -61.0 / 213.3
     - 245.7 / 37.0
   * - ``scan_in[*]``
     - FF
     - 622.4 / 152.4
     - -40.5 / 129.9
     - 331.1 / 14.5

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Output delay, max / min (ps)
     - Clock to output, max / min (ps)
     - Slack, setup / hold (ps)
   * - ``m_axis_disp_*``
     - SS
     - 166.7 / -258.3
     - 406.9 / 355.4
     - 339.4 / 89.1
   * - ``m_axis_disp_*``
     - FF
     - 272.6 / -152.4
     - 229.0 / 205.6
     - 411.4 / 45.2
   * - ``m_axis_rpt_*``
     - SS
     - 256.7 / -258.3
     - 417.3 / 348.1
     - 239.0 / 81.8
   * - ``m_axis_rpt_*``
     - FF
     - 362.6 / -152.4
     - 236.2 / 203.8
     - 314.2 / 43.4
   * - ``s_axis_tready``
     - SS
     - 116.7 / -258.3
     - 425.4 / 393.4
     - 370.9 / 127.1
   * - ``s_axis_tready``
     - FF
     - 222.6 / -152.4
     - 240.1 / 223.4
     - 450.3 / 63.0
   * - ``scan_out[*]``
     - SS
     - 211.7 / -258.3
     - 511.8 / 389.8
     - 189.5 / 123.5
   * - ``scan_out[*]``
     - FF
     - 317.6 / -152.4
     - 284.8 / 224.7
     - 310.6 / 64.3

In run r05 the check failed on ``scan_in``, whose hold was missed by up to
1.0 ps, because a 40 ps edge at ``clk`` delays the tree by a few
picoseconds that the budgets from the pin do not move by. The ECO stage now
times the ports in the way these views are read (see the block
specification, Floorplan), and in run r06 it added 24 hold buffers on the
scan inputs' paths. The hold slack of ``scan_in`` is now 37.0 ps at SS and
14.5 ps at FF. The check was seen to fail on the views of run r05 and on a
copy of an SS view in which the clock-to-output arcs of
``m_axis_disp_tlast`` were turned into falling-edge arcs.

Clocks, reset and test
======================

``clk`` is the only clock, with no divided or asynchronous clock inside, so
there is no crossing at the boundary. ``rst_n`` is synchronous and must be
low for at least 16 cycles. ``s_axis_tready`` first rises after the 258th
edge following the edge that samples it high, once the histogram banks are
clear. ``scan_en`` must be 0 in functional operation. Scan shifts through
16 chains from ``scan_in[i]`` to ``scan_out[i]`` at 10 ns, with muxed-D
scan flops that have only an inverted output, so every stage of a chain
inverts.

Idle copies
===========

Three of the four copies usually see no stereo input. With ``s_axis``
idle and the pipeline drained, the four root clock gates stop the front
ends, the window, the lanes and winner, and the histogram, and only the
input register, configuration, monitor, output FIFOs, reset copies and gate
enables stay on the free clock. The idle power target is at most 15% of the
full-load standard-cell power.

Configuration
=============

A copy starts from the reset configuration in the interface specification.
A configuration packet sent between frames applies from the next start of
frame. Software that changes limits mid-stream should send the packet in a
frame's blanking, after the frame's last line.

Views
=====

``make handoff`` builds the hand-off views from the final layout into
``build/handoff/``, and ``make handoff-views`` copies the ones that
integration reads into ``handoff/``, where they are committed:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dismon.lef``
     - abstract of the block, with its pins and blockages
   * - ``dismon_ss.lib``, ``dismon_ff.lib``
     - timing models of ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``dismon_func.sdc``, ``dismon_shift.sdc``
     - the block's constraints, with budgets counted from a register's
       clock pin, for timing the block flat
   * - ``dismon_budget_func_ss.sdc``, ``dismon_budget_shift_ss.sdc``,
       ``dismon_budget_func_ff.sdc``, ``dismon_budget_shift_ff.sdc``
     - the same budgets counted from the ``clk`` pin, for timing the
       Liberty views

Each file begins with a comment line that names its make target, and the
built file carries the same line in place of the writer's own header, so
the sign-off's rebuilt check compares the committed copies with a fresh
build byte for byte, and Liberty figures within 1% or 0.5 ps. Two builds
from one layout, at one and at two threads, gave identical files.

The final netlist (``dismon.v``, about 7 MB), the GDS (about 75 MB) and the
SPEF (about 35 MB) stay in ``build/handoff/``, because the block owner's
requirements keep netlists, GDS and SPEF out of the repository. They are
rebuilt by ``make handoff`` from a checkout.

Each Liberty view is written in a session that holds only its own corner,
so that no delay of the other corner mixes in, and from a copy of the
constraints without the inputs' driving cell, which the model would
otherwise count into every arc. The SRAMs are the kit's ``fakeram``
abstract models, whose single timing view serves every corner, so timing
through them is an estimate and carries a 10% derate in the constraints.

Figures
=======

``make figures`` collects the figures below into
``build/figures/figures.txt`` after ``make signoff``, each with the file it
comes from. It reads the sign-off report, the testbench logs, the final
netlist, the scan check and the clock report, and runs the power check of
the workload's busy and idle windows again at SS, TT and FF. Every figure
is from run r06, the layout of release 1.0, measured in a clean checkout of
commit 1f04e04 after its ``make signoff``. Power that includes the SRAMs
rests on their abstract models, which give the same power at every corner,
and is marked as an estimate. The idle limit of 15% is judged at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r06, commit 1f04e04
   * - Latency with the output ready, RTL (cycles)
     - 13 in 9 runs
   * - Latency with the output ready, synthesized netlist (cycles)
     - 13 in 36 runs
   * - Latency with the output ready, final netlist (cycles)
     - 13 in 36 runs
   * - Standard-cell power busy / idle, SS (mW)
     - 24.82 / 1.61 (6.5%)
   * - Standard-cell power busy / idle, TT (mW)
     - 29.82 / 0.99 (3.3%)
   * - Standard-cell power busy / idle, FF (mW)
     - 39.11 / 1.23 (3.2%)
   * - SRAM power busy / idle, every corner (mW, estimate)
     - 23.95 / 1.03
   * - Four copies, one busy and three idle, SS / TT / FF (mW, estimate)
     - 56.7 / 59.8 / 69.8
   * - Power of the whole workload run by the sign-off, TT (mW, estimate)
     - 70.5, of it SRAMs 40.4
   * - Static IR drop, ``VDD`` / ``VSS`` (estimate)
     - 1.39% (9.75 mV) / 0.68% (4.79 mV)
   * - Die, core area (um2)
     - 221.02 x 139.32 um = 30,793, core 30,019
   * - Standard-cell, SRAM area (um2)
     - 7,617, 9,129
   * - Standard cells, LVT / SLVT
     - 38,177 / 1,393 (3.5%) of 39,570
   * - Scan chains
     - 16, of 786 to 791 flops, 12,651 in all
   * - Clock insertion min / mean / max, SS (ps)
     - 271.9 / 289.6 / 313.9
   * - Clock insertion min / mean / max, FF (ps)
     - 157.6 / 165.7 / 183.8
   * - Clock spread over the registers, SS / FF (ps)
     - 41.9 / 26.3
   * - Mean clock arrival from the ``clk`` pin, SS / FF (ps)
     - 258.3 / 152.4

The insertion figures of the clock report count from an ideal edge ahead
of the ``BUFx2_ASAP7_75t_L`` that the constraints put on ``clk``, which
adds about 31 ps at SS. The budgets from the pin count without it. The
sign-off's own power figure covers the whole workload run at TT, with its
own SRAM power, so it is not comparable with the window figures above.
