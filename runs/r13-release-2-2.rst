=======================================================================
r13: release 2.2, new configuration defaults as a metal-only ECO
=======================================================================

Run r13 made release 2.2 (block specification, Release 2.2) on release
2.1's final routed database, rebuilt by make from commit c86abf7's
scripts with the same MD5 sums as r11 and r12. Six spare gates of 2.1's
pool give six configuration flops their new reset values, and only the 16
nets whose pins changed were routed again. signoff run
signoff/dismon_1200_eco.toml -j 4 --record on commit f14c6b5 gave
``SIGNOFF PASS`` (06:12 to 07:17 UTC, 65 minutes), the project's own
checks passed (``make grade-eco-checks``), and four more DRC draws passed.

.. image:: r13-eco-changes.png
   :width: 600

The picture is the window of the changes in the control region at the west
edge, with every shape that differs from release 2.1 outlined.

The ECO
=======

The ECO stage (``grade1200_eco/eco.tcl``) took about a minute and a half at
8 threads. Its record (``build/grade_eco/eco/changes.txt``):

.. code-block:: text

   flop         change spare                    master                distance  reset net  old gate
   pending[51]  set    spare_control_2_nand1    NAND2x1_ASAP7_75t_L       6.26  net4039    remap4137
   active[51]   set    spare_control_2_or0      OR2x2_ASAP7_75t_L        12.47  net4078    configuration._0705_
   pending[25]  set    spare_control_3_nand1    NAND2x1_ASAP7_75t_L       6.26  net4039    remap4097
   active[25]   set    spare_control_3_or0      OR2x2_ASAP7_75t_L         7.83  net4078    configuration._0653_
   pending[44]  clear  spare_control_2_nor1     NOR2x1_ASAP7_75t_L        4.21  net4078    remap4057
   active[44]   clear  spare_control_2_nor0     NOR2x1_ASAP7_75t_L        9.07  net4078    configuration._0691_
   wire length 403236.322 um before, 403339.252 um after, change +102.930 um
   nets with new or moved pins: 16

The detailed router finished with 0 violations, and the flow's own timing of
the whole layout is unchanged (setup +4.8 ps, hold +7.9 ps). Slack into the
six D pins with extracted parasitics and 5% OCV
(``build/grade_eco/eco/flop_slack.txt``), in ps:

.. code-block:: text

   release 2.1:
   flop          SS setup   SS hold  FF setup   FF hold
   pending[51]      459.4      68.9     631.2      29.5
   active[51]       341.1      62.3     577.5      23.1
   pending[25]      460.5      62.1     632.6      25.6
   active[25]       304.9      85.4     555.3      33.0
   pending[44]      536.9      54.4     672.5      22.2
   active[44]       315.4      60.7     561.4      24.3
   release 2.2:
   flop          SS setup   SS hold  FF setup   FF hold
   pending[51]      485.7      67.3     647.5      29.3
   active[51]       293.2     103.3     553.8      43.6
   pending[25]      486.4      65.0     647.4      27.4
   active[25]       264.3     120.6     535.1      50.7
   pending[44]      402.9      67.2     603.4      29.8
   active[44]       279.3      94.6     545.3      40.7

The active paths lose 36 to 48 ps of setup at SS through the new gates and
their wires, and pending[44]'s 134 ps, with at least 264 ps left. Hold at
FF stays at least 27 ps on every changed path.

Masks
=====

``grade1200_eco/gds_layers.py`` compared 2.1's and 2.2's GDS cell by cell,
then flat in the window around the differences:

.. code-block:: text

   differing items: 140 only in 2.1, 266 only in 2.2 (shapes and cell or via placements, each cell's own)
   window compared flat: (12.627, 30.321) to (24.717, 41.416) um
      20/0         31.5632       31.7305    0.4582  CHANGED
      21/0          5.7900        5.7906    0.0233  CHANGED
      25/0          0.7128        0.7193    0.0220  CHANGED
      30/0         15.3613       16.1107    0.9760  CHANGED
      35/0          0.2873        0.3002    0.0156  CHANGED
      40/0         11.9968       12.9124    1.0988  CHANGED
      45/0          0.1670        0.1705    0.0058  CHANGED
      50/0         11.3066       11.6866    0.3868  CHANGED
   layers changed: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0

Every other layer of the layout is the same in the window, M1 and V0
included, and no cell placement differs. The eight changed masks are V1,
M2, V2, M3, V3, M4, V4 and M5.

Sign-off
========

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  slack        36 of 36 items passed, 596 s
   PASS  power        3 of 3 items passed, 656 s
   PASS  bench        15 of 15 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  rtl          7 of 7 items passed, 1786 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       17 of 17 items passed, 2035 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dismon_1200_eco: 31 passed; not applicable: antenna, levels, record

The goals gave cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 16. Against release 2.1's recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (2.1)
     - r13 (2.2)
   * - setup slack, SS
     - +1.061 ps
     - +1.077 ps (from ``configuration.active[51]``'s output, not its D)
   * - hold slack, FF
     - +8.217 ps
     - +8.217 ps
   * - workload power at TT (goal at most 79.6 mW)
     - 79.138 mW
     - 79.141 mW
   * - wire length
     - 402,828 um
     - 402,930 um
   * - synthesized cells (the reference for ``equiv``)
     - 36,310
     - 36,317
   * - port register skew at SS, clock slew at TT
     - 15.5 ps, 28.0 ps
     - 15.6 ps, 28.0 ps
   * - IR drop, VDD and VSS (estimates)
     - 1.57%, 0.77%
     - 1.57%, 0.77%

The workload now starts on the new defaults, so five more of its 3,840
words are rejected and its edge counts rise. Its power at TT moved by 3 uW.

The 17 planted faults were all caught. Release 2.1's layout in 2.2's place
failed ``equiv`` (15 of 12,656 registers' next states differ) and
``gatesim:final/test=reset`` (the workload, scenes and reset runs fail from
every start). The ECO of the pending flops alone failed ``equiv`` (12
registers downstream of the active set differ), and the ECO with its first
gate as a new cell on filler sites failed ``frozen:base_layers`` (4
changes, the fillers under it gone). Release 2.1's defaults, and each
field's old value alone, failed the reset run.

Own checks
==========

.. code-block:: text

   PASS check-xprop rtl: no unknown control output from cycle 5 to 4542
   PASS check-xprop netlist: no unknown control output from cycle 5 to 4542
   PASS check-scan: scan flops 12653, on chains 12653, other flops 0, spare flops set apart 32, 16 chains, 256 bits each shifted through
   PASS check-gating: 12497 of 12653 flops behind a clock gate (98.8%, at least 90%), spare flops set apart 32 (name begins with spare_, every input but CLK tied)
   PASS check-vt: 164 of 41886 standard cells are SLVT (0.4%, at most 35%), spare cells set apart 218 (name begins with spare_, every input but CLK tied)
   PASS check-utilisation: start of placement 54.7% (16420 of 30019 um2) against 54% within 1 point, final 56.7%
   PASS check-power: idle standard-cell power 4.9% of full load, at most 15% (1.338 against 27.304 mW; SS corner, extracted parasitics, clock 0.833 ns)
   PASS check-xprop-whole rtl: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through
   PASS check-xprop-whole netlist: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through
   check_floorplan: build/grade_eco/final/dismon.def passes
   PASS check-sram-derate: setup at SS through the SRAMs +44.1 ps with their delays 1.50 times late (at least 0)

``make check-ports PORT_VIEWS=handoff-2.2`` passed, with the smallest
setup slack at the pins 12.6 ps (``m_axis_rpt_tready`` at SS) and the
smallest hold slack 31.2 ps (``scan_in`` at FF), as in ``handoff-2.1``.

The Vt and gating checks count the six used spare gates as design cells
(41,886 cells against 41,880 in 2.1, 218 spares set apart against 224).

Equivalence
===========

``make grade-eco-equivalence`` proves the final netlist equal to the
patched RTL. On the netlist as written it gave no answer ("no relation
between the registers was found"), with the hints of 2.2's synthesis and
with those of 2.1's, and also with the reset named in the job. The same job
with 2.1's RTL and 2.1's netlist passed in a minute, and with 2.1's RTL
against 2.2's netlist it ended as not equivalent. The six flops keep 2.1's
cell names, whose suffix names the old reset value, and with them renamed
to the names that 2.2's synthesis gives them (``grade1200_eco/proof_names.py``,
in a copy of the netlist) the proof passed in under a minute.
``proof_names.py`` stops when no register changed its reset kind, as it
did when given 2.1's register table twice.

DRC draws
=========

The rerouted nets cross three windows of the 23 x 14 grid, (1,3), (1,4) and
(2,3) (``grade1200_eco/net_windows.py``). The sign-off's draw took (2,3).
``signoff run signoff/dismon_1200_eco.toml --only drc -j 3 --seed N``
for N = 2 to 5 passed in 723 to 784 s each, and the third draw had taken
all three:

.. code-block:: text

   build/signoff/dismon_1200_eco/drc: 65 windows, 65 distinct, 2 unsure, 65 not drawn before, 65 of 322 so far
   build/signoff/drc22_s2/drc: 65 windows, 65 distinct, 0 unsure, 44 not drawn before, 109 of 322 so far
   build/signoff/drc22_s3/drc: 65 windows, 65 distinct, 0 unsure, 27 not drawn before, 136 of 322 so far
   build/signoff/drc22_s4/drc: 65 windows, 65 distinct, 0 unsure, 20 not drawn before, 156 of 322 so far
   build/signoff/drc22_s5/drc: 65 windows, 65 distinct, 0 unsure, 7 not drawn before, 163 of 322 so far

Not checked
===========

- The views differ from 2.1's by up to 0.04 ps in some Liberty figures, and
  no SoC timing was run with them.
- The active set's reset values are proved and not tested (design review
  results, M3).
- 159 of the 322 windows were not drawn on 2.2's layout, none of them
  crossed by a rerouted net.
- The release run of all five releases is run r14.
