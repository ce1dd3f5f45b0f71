=======================================================
r11: release 2.1, the grade with its SRAM clock mended
=======================================================

Run r11 laid out release 2.1 (block specification, Release 2.1): release
2.0 again, with the SRAM hold repaired at global route and each SRAM's
clock buffer sized there, a pool of 224 spare cells, and power recovery
on the routed database. Five layouts were built and judged at the clock
tree and global route before the last was routed and signed off. The
sign-off of commit faeee17 with ``--record`` gave ``SIGNOFF PASS``, the
project's own checks passed, and ten DRC draws passed. The release run of
1.0, 1.1, 2.0 and 2.1 was not part of this run: it is run r12, which gave
``SIGNOFF PASS`` with ``--release`` for all four on commit c86abf7 with
the same layout.

.. image:: r11-grade-lp-routed.png
   :width: 600

The picture is the final layout, with the SRAMs along the north edge.

Layouts
=======

Every layout starts from the same synthesized netlist as release 2.0
(36,310 cells, checked by the early sign-off in CI) and takes about two
minutes from floorplan to GDS at 4 and 8 threads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold buffers (SRAM)
     - Power at TT
     - Outcome
   * - 1 (commit 1a671c1)
     - spare flops on ``clk`` while the tree is built
     - 1,286 (60)
     - 79.844 mW
     - the goal of 79.6 mW fails: the tree gave the spare flops 61 clock
       buffers (0.42 mW at TT); 1,127 clock cells against 972 in 2.0
   * - 2
     - spare flops on the gated clock of their nearest design flop while
       the tree is built
     - 916 (108)
     - 79.561 mW
     - passes, but the tree builder still gave the lane band's 16 spare
       flops 16 buffers of their own (0.22 mW)
   * - 3 (commit 8276988)
     - spare flops off the clock while the tree is built, then on the
       leaf of the nearest design flop
     - 1,315 (282)
     - 79.087 mW
     - passes; the review found the read paths' margin spent (L4) and the
       control's spare flops behind unrelated gates (L5)
   * - 4
     - 3, and an SRAM still short of the lead moves its buffer one level
       up the tree at global route
     - 1,315 (282)
     - not run
     - no SRAM could move: every one already hangs on the first buffer
       below its root gate; the step was dropped
   * - 5 (commit e1f1d42)
     - 3, with the read paths kept out of recovery and the spare flops on
       free or root-gate leaves
     - 1,275 (279)
     - 79.14 mW
     - signed off

The hold-buffer counts moved by 400 between layouts 2 and 3, which differ
only in where 32 spare flops sit on the clock while the tree is built.
The tree builder's result, and the hold repair after it, change that
much with small changes of the sinks. Two more runs looked at the tree,
which is about 40 ps later than release 2.0's at SS (review finding L2).
Release 2.0's clock-tree script on layout 3's placement gave a path depth
of 7 to 9 and a mean register arrival of 315.4 ps at SS, and layout 3's
flow with no RVT view read before recovery gave 304.4 ps, against 262.6
ps and a depth of 5 to 7 in release 2.0. So the spare cells alone move
the tree, and reading the RVT views only after routing was not kept.

SRAM clock and hold buffers
===========================

Release 2.0 repaired hold into the SRAMs at the clock-tree stage, whose
estimate put each SRAM clock 35 ps late at FF, and clocked each SRAM at
or after its launching registers at FF (run r10). Release 2.1 leaves the
SRAM inputs out of the hold repair at the clock-tree stage (a hold false
path on them during that repair alone, reset after it; the sign-off's
constraints have no exception) and repairs them at global route, after
each SRAM's clock buffer has been sized. The global route's report of the
final layout:

.. code-block:: text

   SRAM clock: histogram.banks[0].bank.memory   BUFx16f_ASAP7_75t_L  clk  164.2 ps,  43 launching registers  179.2 ps,  -15.0 ps at the fast corner
   SRAM clock: histogram.banks[1].bank.memory   BUFx16f_ASAP7_75t_L  clk  165.0 ps,  43 launching registers  179.3 ps,  -14.3 ps at the fast corner
   SRAM clock: left_front.lines01.memory        BUFx16f_ASAP7_75t_L  clk  169.7 ps,  74 launching registers  186.0 ps,  -16.3 ps at the fast corner
   SRAM clock: left_front.lines23.memory        BUFx12f_ASAP7_75t_L  clk  162.0 ps,  10 launching registers  187.7 ps,  -25.6 ps at the fast corner
   SRAM clock: left_front.lines45.memory        BUFx12f_ASAP7_75t_L  clk  157.4 ps,  10 launching registers  187.7 ps,  -30.2 ps at the fast corner
   SRAM clock: right_front.lines01.memory       BUFx16f_ASAP7_75t_L  clk  166.1 ps,  74 launching registers  183.5 ps,  -17.3 ps at the fast corner
   SRAM clock: right_front.lines23.memory       BUFx16f_ASAP7_75t_L  clk  168.4 ps,  10 launching registers  184.0 ps,  -15.6 ps at the fast corner
   SRAM clock: right_front.lines45.memory       BUFx16f_ASAP7_75t_L  clk  171.4 ps,  10 launching registers  184.0 ps,  -12.6 ps at the fast corner

Six of the eight SRAMs stay 12.6 to 17.3 ps ahead of their launching
registers with the largest buffer, short of the 25 ps planned, because
about 35 ps of their clock at FF is the wire over the macro, which no
buffer size removes (review finding L3). Every SRAM already hangs on the
first buffer below its root gate, so no earlier level is left.

Hold buffers by macro and pin group, from ``scripts/sram_hold_paths.tcl``
on each final DEF with its sign-off's extraction at FF (release 2.0's
layout was rebuilt and extracted for this, and gave run r10's table):

.. list-table::
   :header-rows: 1

   * - Macro
     - Address
     - Write data
     - Write enable
     - Chip enable
     - Total, 2.0 / 2.1
   * - ``histogram.banks[0].bank``
     - 28 / 7
     - 1 / 0
     - 5 / 1
     - 3 / 0
     - 37 / 8
   * - ``histogram.banks[1].bank``
     - 40 / 15
     - 99 / 0
     - 3 / 2
     - 3 / 0
     - 145 / 17
   * - ``left_front.lines01``
     - 0 / 2
     - 346 / 158
     - 0 / 0
     - 1 / 1
     - 347 / 161
   * - ``right_front.lines01``
     - 16 / 0
     - 331 / 93
     - 1 / 0
     - 0 / 0
     - 348 / 93
   * - ``right_front.lines23``
     - 0 / 0
     - 0 / 0
     - 1 / 0
     - 0 / 0
     - 1 / 0
   * - all
     - 84 / 24
     - 777 / 251
     - 10 / 3
     - 7 / 1
     - 878 / 279

Clock arrivals at FF and SS (ps, midway between early and late), at the
SRAM's clock pin and the mean of the registers that launch into it:

.. list-table::
   :header-rows: 1

   * - Macro
     - 2.0 at FF, SRAM / launch
     - 2.1 at FF, SRAM / launch
     - 2.0 at SS, SRAM / launch
     - 2.1 at SS, SRAM / launch
   * - ``histogram.banks[0].bank``
     - 153.1 / 138.1
     - 154.2 / 166.8
     - 265.8 / 241.2
     - 260.1 / 296.0
   * - ``histogram.banks[1].bank``
     - 152.6 / 138.3
     - 154.9 / 166.9
     - 264.7 / 241.4
     - 260.7 / 296.1
   * - ``left_front.lines01``
     - 151.7 / 148.4
     - 160.1 / 170.2
     - 243.6 / 246.2
     - 250.7 / 290.4
   * - ``left_front.lines23``
     - 141.3 / 147.7
     - 147.8 / 171.8
     - 230.6 / 245.9
     - 238.0 / 292.6
   * - ``left_front.lines45``
     - 140.3 / 147.7
     - 145.4 / 171.8
     - 229.6 / 245.9
     - 235.7 / 292.6
   * - ``right_front.lines01``
     - 147.4 / 147.3
     - 154.7 / 170.5
     - 236.7 / 245.6
     - 245.1 / 296.0
   * - ``right_front.lines23``
     - 147.4 / 143.2
     - 155.8 / 170.7
     - 237.1 / 242.5
     - 245.8 / 296.9
   * - ``right_front.lines45``
     - 148.4 / 143.2
     - 157.0 / 170.7
     - 238.2 / 242.5
     - 247.1 / 296.9

All registers' mean arrival is 140.2 ps at FF and 243.6 ps at SS in
release 2.0, and 161.6 and 282.5 ps in release 2.1. The SRAMs now lead
their launching registers at both corners. The read paths gain nothing
from a later SRAM clock, and their worst hold at FF is 138.2 ps
(``right_front.lines23`` to ``lines45`` ``wd_in[79]``), against 138.7 ps
in release 2.0.

Hold buffers by class (flow report of the final stage):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 (r07)
     - 2.0 (r09)
     - 2.1 (r11)
   * - scan-in
     - 201
     - 263
     - 244
   * - window
     - 161
     - 246
     - 228
   * - port
     - 126
     - 108
     - 114
   * - SRAM
     - 564
     - 878
     - 279
   * - other
     - 273
     - 499
     - 410
   * - total
     - 1,325
     - 1,994
     - 1,275

Power recovery
==============

The recovery stage (``grade1200_lp/flow/recover.tcl``) runs on the ECO
stage's routed database with its extraction at SS and FF, with the
sign-off's constraints and the scan enable free, as the ECO repairs. It
moves logic cells from SLVT to LVT, then from LVT to RVT, in bands of
setup slack from 200 ps down, gives back half of a band's cells while any
falls below the 5 ps guard or hold below its bound, and then tries every
cell given back once more on its own. A swap keeps the cell's footprint,
pins and routing obstructions, so no wire changes. Clock cells, flops,
clock gates, held port buffers, spare cells and the 592 cells of the SRAM
read paths keep their cells, and XOR2, XNOR2 and HA keep LVT, because the
kit's fast RVT views of them have an arc that the slow views lack.

.. code-block:: text

   before         setup WNS     9.2 ps  TNS       0.0 ps  hold worst     8.0 ps  TNS       0.0 ps
   before         setup WNS     9.2 ps at slow, hold worst     8.0 ps at fast, slew and load misses 0/0
   after          setup WNS     4.8 ps  TNS       0.0 ps  hold worst     7.9 ps  TNS       0.0 ps
   after          setup WNS     4.8 ps at slow, hold worst     7.9 ps at fast, slew and load misses 0/0
   with scan_en free, before and after:
   scan_en free   setup WNS     2.1 ps at slow, hold worst     8.0 ps at fast, slew and load misses 0/0
   scan_en free   setup WNS     2.1 ps at slow, hold worst     7.9 ps at fast, slew and load misses 0/0
   SLVT to LVT: 3339 cells swapped, 146 given back
   LVT to RVT: 23877 cells swapped, 1885 given back
   cells resized: 0 (no smaller cell shares a footprint with a cell in use)
   before standard cells 42104, 7832.9 um2: SLVT 3503 (8.3%), LVT 38601 (91.7%), RVT 0 (0.0%)
   after  standard cells 42104, 7832.9 um2: SLVT 164 (0.4%), LVT 18063 (42.9%), RVT 23877 (56.7%)
   before leakage at slow: standard cells 0.7307 mW (flops 0.3386, logic 0.3609, clock tree 0.0312)
   after  leakage at slow: standard cells 0.4478 mW (flops 0.3386, logic 0.0780, clock tree 0.0312)
   standard-cell leakage at slow -38.7%
   before leakage at fast: standard cells 0.0503 mW (flops 0.0191, logic 0.0297, clock tree 0.0015)
   after  leakage at fast: standard cells 0.0256 mW (flops 0.0191, logic 0.0050, clock tree 0.0015)
   standard-cell leakage at fast -49.2%

No cell was downsized: in this kit a smaller drive strength has another
footprint, and ``repair_timing -recover_power`` on the routed database
changed wires for 0.3% of leakage, so it was left out.

Figures beside release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r09, r10)
     - 2.1 (r11)
   * - SLVT share (own check)
     - 8.5%
     - 0.4% (164 of 41,880, spares apart)
   * - placed standard cells (sign-off)
     - 42,884
     - 42,104, of them 224 spares
   * - standard-cell area (sign-off)
     - 7,901.6 um2
     - 7,832.9 um2, of it 28.5 um2 spares
   * - standard-cell leakage, busy window, SS / TT (power runs)
     - 1.003 / 0.124 mW
     - 0.457 / 0.047 mW
   * - standard-cell power busy / idle, SS
     - 28.39 / 1.94 mW (6.8%)
     - 27.30 / 1.34 mW (4.9%)
   * - standard-cell power busy / idle, TT
     - 33.83 / 1.03 mW (3.1%)
     - 33.37 / 1.02 mW (3.1%)
   * - standard-cell power busy / idle, FF
     - 44.32 / 1.25 mW (2.8%)
     - 43.59 / 1.30 mW (3.0%)
   * - clock power at TT (sign-off)
     - 7.19 mW
     - 7.30 mW
   * - workload power at TT (sign-off, goal 79.6 mW)
     - 79.635 mW
     - 79.138 mW

The busy and idle figures come from ``make grade-figures`` on release
2.0's rebuilt layout, which gave run r10's figures again, and from ``make
grade-lp-figures`` on release 2.1's, each running the workload at 833 ps
on the final netlist with the flow's extraction. Idle power at FF rose,
because the deeper tree of release 2.1 runs on the free clock in the idle
window too.

The SRAMs' power is the same estimate as in release 2.0. Leakage at TT
is only a small share of the workload's power, so the goal on the
workload's power at TT was met by the clock tree and switching power,
which layout 1 showed can go either way (review finding L1).

Spare cells
===========

``grade1200_lp/flow/spares.tcl`` places 16 clusters of 14 cells after
placement's repair: eight over the lane band, four over the control and
four over the output unit, each at the mean place of an equal share of
its region's cells.

.. code-block:: text

   Spares: 224 cells in 16 clusters, 28.46 um2, 0.38% of the standard-cell area (7470.1 um2)
   kind   master                  cells       um2
   tie    TIELOx1_ASAP7_75t_L        16      0.70
   nand   NAND2x1_ASAP7_75t_L        32      2.80
   nor    NOR2x1_ASAP7_75t_L         32      2.80
   and    AND2x2_ASAP7_75t_L         16      1.40
   or     OR2x2_ASAP7_75t_L          16      1.40
   xor    XOR2x2_ASAP7_75t_L         16      2.57
   mux    AO22x1_ASAP7_75t_L         16      2.10
   inv    INVx2_ASAP7_75t_L          32      1.87
   buf    BUFx2_ASAP7_75t_L          16      1.17
   flop   SDFHx1_ASAP7_75t_L         32     11.66
   cluster points (um)
   lane_band   0    39.48   24.02
   lane_band   1    61.11   24.17
   lane_band   2    84.17   24.07
   lane_band   3   106.10   24.15
   lane_band   4   128.55   24.23
   lane_band   5   150.84   24.39
   lane_band   6   173.00   24.89
   lane_band   7   194.52   25.27
   control     0    14.65    7.38
   control     1    14.25   19.13
   control     2    15.00   30.40
   control     3    14.60   40.80
   output      0   213.22    7.62
   output      1   213.07   18.02
   output      2   213.29   28.36
   output      3   213.00   39.49

The spare flops are taken off the clock while the tree is built and then
join the nearest leaf whose clock is free or behind a root gate alone:
the 16 in the lane band on ``winner_gate``, 14 on the free clock and 2 on
``front_gate``. The pool takes 0.27 uW of leakage and 47 uW in all at
TT, mostly at the spare flops' clock pins (sign-off power per instance).
The own checks set the spares apart by name and tie-off:

.. code-block:: text

   PASS check-scan: scan flops 12653, on chains 12653, other flops 0, spare flops set apart 32, 16 chains, 256 bits each shifted through
   PASS check-gating: 12497 of 12653 flops behind a clock gate (98.8%, at least 90%), spare flops set apart 32 (name begins with spare_, every input but CLK tied)
   PASS check-vt: 164 of 41880 standard cells are SLVT (0.4%, at most 35%), spare cells set apart 224 (name begins with spare_, every input but CLK tied)

Sign-off
========

``make grade-lp-signoff SIGNOFF_FLAGS=--record`` on commit faeee17:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  frozen       4 of 4 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 412 s
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        36 of 36 items passed, 415 s
   PASS  corners      11 of 11 items passed, 416 s
   PASS  crossings    2 of 2 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  bench        15 of 15 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 616 s
   PASS  constrained  19 of 19 items passed, 617 s
   PASS  clocks       10 of 10 items passed, 617 s
   PASS  sdc          20 of 20 items passed, 617 s
   PASS  coverage     3 of 3 items passed, 636 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  macros       11 of 11 items passed, 829 s
   PASS  routing      6 of 6 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  rtl          7 of 7 items passed, 1744 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 1220 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dismon_1200_lp: 31 passed; not applicable: antenna, levels, record
   figures: power_mw=79.138 period_ns=0.833 setup_slack_ns=0.001061 hold_slack_ns=0.008217

The project's own checks that followed in the same make target passed up
to the floorplan check, and then the recipe stopped before
``check-sram-derate``, because the floorplan check's ``cd`` into the copy
was not undone. The recipe now runs that check in a subshell, and ``make
grade-lp-checks`` run again on the same layout passed every check:

.. code-block:: text

   PASS check-power: idle standard-cell power 4.9% of full load, at most 15% (1.337 against 27.304 mW; SS corner, extracted parasitics, clock 0.833 ns)
   PASS check-xprop-whole netlist: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through
   check_floorplan: build/grade_lp/final/dismon.def passes
   worst setup from the SRAMs: +44.1 ps, ending at histogram.bump_word[30]$_DFFE_PP_/D
   worst setup into the SRAMs: +340.3 ps, ending at histogram.banks[0].bank.memory/wd_in[12]
   PASS check-sram-derate: setup at SS through the SRAMs +44.1 ps with their delays 1.50 times late (at least 0)

The floorplan line above comes from the release run of run r12, whose
final DEF has the same MD5 sum as this run's; the line of this run named
the DEF by a machine's absolute path, and the check now prints it from
the project's root.

``make grade-lp-figures`` then ran the power at SS, TT and FF and the
figure collection without an error (3.5 minutes).

Planted faults
==============

The faults check planted each fault in a copy of the project and its
build and caught all 17 in 1,220 s. Three faults of release 2.0 were
changed for release 2.1's layout after the first ``--record`` run, which
failed on them (30 checks passed, ``faults`` 13 of 17): the SLVT fault
found too few LVT cells after recovery (6.7% SLVT), so it now turns RVT
cells to SLVT too; the unbuffered-port fault took out a hold buffer that
global route had put between the port and its held buffer, so it now
takes out both; and ``layout_of_941_ps`` had no release 1.1 layout to
copy, since that run built none. ``spare_flops_on_tree`` first named the
goal on the workload's power as its catch, which the faults check does
not accept, so the gating check now fails on a spare flop whose clock net
clocks no design flop.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``reads_during_clear``
     - the command exited with 2 and printed 'FAIL check-xprop-whole rtl'
   * - ``array_cells_slvt``
     - the command exited with 2 and printed 'FAIL check-vt'
   * - ``tlast_only_ends_line``
     - caught by bench:run/test=widths: BENCH FAIL, after: 87493 input beats, 17401 disparity words, 56 reports expected
   * - ``no_clear_after_cut``
     - caught by bench:run/test=frames: BENCH FAIL, after: 45114 input beats, 11406 disparity words, 72 reports expected
   * - ``held_beat_stops_pads``
     - caught by bench:run/test=frames: BENCH FAIL, after: 45114 input beats, 11406 disparity words, 72 reports expected
   * - ``spare_flop_on_design_net``
     - the command exited with 2 and printed 'FAIL check-gating'
   * - ``scan_enable_tied_off``
     - the command exited with 2 and printed 'FAIL check-scan: SCAN SHIFT FAIL'
   * - ``spare_flop_in_chain``
     - the command exited with 2 and printed 'FAIL check-scan'
   * - ``core_rows_dropped``
     - the command exited with 2 and printed 'FAIL check-utilisation'
   * - ``window_gate_always_on``
     - the command exited with 2 and printed 'FAIL check-power: idle standard-cell power'
   * - ``layout_of_941_ps``
     - caught by slack:setup/func/SS: -0.05093 ns (at least 0), input_unit.line_index[0]$_DFFE_PP_/QN to sequencer.clockgate$_2/ENA; 112 of 26546 endpoints miss, by 2.779 ns in all
   * - ``group_without_slvt``
     - caught by slack:setup/func/SS: -0.036215 ns (at least 0), group.prefix_a[3][2][0]$_DFF_P_/QN to group.prefix_b[20][2]$_DFF_P_/D; 140 of 26546 endpoints miss, by 2.003 ns in all
   * - ``sram_clock_as_2_0``
     - caught by slack:hold/func/FF: -0.000111 ns (at least 0), right_front.line_word[54]$_DFFE_PP_/QN to right_front.lines01.memory/wd_in[118]; 1 of 26546 endpoints miss, by 0.000111 ns in all
   * - ``views_of_2_0``
     - caught by rebuilt:handoff-2.1/dismon_ff.lib: 1 entries differ from build/grade_lp/handoff/dismon_ff.lib: (its groups)
   * - ``report_ready_port_unbuffered``
     - caught by electrical:port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_rpt_tready
   * - ``sram_read_paths_rvt``
     - the command exited with 2 and printed 'FAIL check-sram-derate'
   * - ``spare_flops_on_tree``
     - the command exited with 2 and printed 'FAIL check-gating'

DRC draws
=========

The drc check was run alone on 2.1's configuration with the default draw
and ``--seed 2`` to ``10`` (``signoff run signoff/dismon_1200_lp.toml
--only drc -j 3 --seed N --out ...``, two at a time beside the sign-off
run). Every draw passed in 653 to 835 s:

.. code-block:: text

   default:    PASS  drc          3 of 3 items passed, 653 s
   --seed 2:   PASS  drc          3 of 3 items passed, 694 s
   --seed 3 ... 10: PASS  drc     3 of 3 items passed, 723 to 833 s

Draws 9 and 10 were stopped and run again, because the first start of
both overlapped a rebuild of the GDS for a fault test (their second runs
are the ones above). ``scripts/drc_windows.py`` matched each draw's window
GDS files to the grid of 23 x 14 windows and, with ``--def`` and the
cells' LEFs, counted what they hold:

.. code-block:: text

   checked 195 of 322 windows (61%); not drawn: 127
   ........#..............
   #..#...............##..
   ...#...##.##.#..###....
   ......###.......####.#.
   ##...##........#####.#.
   ...#.....#.#..#######..
   #.....#..#...#.#######.
   .#..###.........######.
   ####..#.##############.
   ###.###################
   #######################
   #######################
   #######################
   ###.###################
   windows at least half over an SRAM: 92, drawn 22
   windows over the 7 channels between SRAMs: 77, drawn 32
   densest tenth of the other windows (cell density 0.63 to 0.70): 23, drawn 23
   window row, mean cell density outside SRAMs, windows drawn
    13   0.00   1 of 23
    12   0.00   4 of 23
    11   0.10   9 of 23
    10   0.17   8 of 23
     9   0.17  10 of 23
     8   0.20  10 of 23
     7   0.21  11 of 23
     6   0.27  10 of 23
     5   0.38  19 of 23
     4   0.61  22 of 23
     3   0.59  23 of 23
     2   0.47  23 of 23
     1   0.51  23 of 23
     0   0.48  22 of 23
   map: S SRAM, C channel, D densest tenth; lower case where not drawn
   .sscscssCscsscscccccscs
   #ssCscsscscsscsscccCScs
   .ssCscsSCsCSsCssCCCcscs
   .sscscSSCscsscssCCCCsCs
   #SscsCSscscsscsSCCCCcCc
   .ssCscsscScSscSS#####..
   #sscscSscScssCsS######.
   .SscSCSscscsscss#DDDD#.
   #SCCscCcCSCCSCS#####D#.
   DDD.#D####DD#D###DD##D#
   #D####D#############D##
   #D####################D
   #D#####################
   ###.###################

As on release 2.0's layout, the draws favour the standard-cell band: every
window of the densest tenth was drawn, and 113 of 115 in the five window
rows below the SRAMs. Of the 77 windows over the channels between the
SRAMs 32 were drawn, and of the 92 over the SRAMs 22. The 127 windows
never drawn lie almost all in the SRAM band, where release 2.1's SRAM
hold buffers sit at the channels' feet.

CI
==

``.ci/run`` on a clean clone of commit 527b70b, with an empty ``HOME``
and the machine otherwise idle, passed in 940 s (15.7 minutes) at 4
threads. Release 2.1's part, ``make grade-lp-ci``, synthesizes the copy
and runs its early sign-off on the synthesized netlist:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 290 s
   check_floorplan: build/flow/place/dismon.def passes
   PASS  mutants      2 of 2 items passed, 397 s
   SIGNOFF PARTIAL dismon_1200 (not signed off): 3 passed; not applicable: lock, placement; ...
   SIGNOFF PARTIAL dismon_1200_lp (not signed off): 3 passed; not applicable: lock, placement; ...

Not checked
===========

* The release run of releases 1.0, 1.1, 2.0 and 2.1 from a clean
  checkout (``make signoff SIGNOFF_FLAGS=--release``) was not part of this
  run. Run r12 is that run, on commit c86abf7.
* The SRAMs are abstract models, so the read paths' margin, the SRAM
  clock pins' timing and the SRAMs' power are estimates. The margin of
  ``check-sram-derate`` assumes that an SRAM is at most 1.5 times slower
  at SS than its typical view.
* Six of the eight SRAMs stay short of the planned 25 ps lead, and 279
  hold buffers remain on the SRAM paths. The planted fault with the SRAMs
  clocked as in 2.0 fails hold at FF by only 0.1 ps at one endpoint, so
  the buffer sizing adds little margin of its own.
* The clock tree is about 40 ps later than release 2.0's at SS, which the
  plan did not intend, and the smallest setup slack at the pins fell from
  34.9 to 12.6 ps (``m_axis_rpt_tready`` at SS). No target moves, but an
  SoC timed with 2.0's views must be timed again.
* The hold-buffer count moved by 400 between layouts that differ only in
  where the spare flops sit on the clock while the tree is built, so the
  figure of 1,275 carries the tree builder's spread.
* The recovery swaps threshold voltages only. No cell was downsized.
* Not built from the review's proposals: a fault that takes the SRAM hold
  buffers out of the final layout, and goals that would hold the clock
  arrivals to release 2.0's.
* The ten DRC draws took 195 of the 322 windows: 22 of the 92 over the
  SRAMs and 32 of the 77 over the channels between them.
