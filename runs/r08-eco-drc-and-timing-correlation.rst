==============================================================
r08: DRC draws over the ECO's cells, and flow against sign-off
==============================================================

Two questions about the layout of release 1.1 (run r07, final DEF SHA-256
a28779b0...) were left open: whether the sign-off's DRC draws reached the
21 cells that the ECO added, and why the flow's own timing read the worst
setup path at +40.0 ps where the sign-off read +57.1 ps. Nothing in the
layout changed.

DRC draws over the new cells
============================

The sign-off checks DRC on a draw of 65 of the die's 322 windows (a grid of
23 x 14 windows of 9.61 x 9.95 um), and the ECO's whole sign-off ran only the
default draw. The drc item was run alone on the ECO's configuration with the
default draw and ``--seed 2`` to ``10``, the same draws as for r06
(``signoff run signoff/dismon_recovery.toml --only drc -j 3 --seed N --out
...``, three at a time). Every draw passed:

.. code-block:: text

   default:   PASS  drc          3 of 3 items passed, 909 s
   --seed 2:  PASS  drc          3 of 3 items passed, 981 s
   --seed 3 ... 10: PASS  drc    3 of 3 items passed, 782 to 997 s
   checked 195 of 322 windows (61%); not drawn: 127

Each draw's window boxes were matched to its window GDS files (every shape
of each file lies in its box with the margin, and the inference of
``scripts/drc_windows.py`` agrees on all 650 files). Every new cell lies in
at least one drawn window:

.. list-table::
   :header-rows: 1

   * - Cells
     - Window (column, row)
     - Draws that took it
   * - ``input_unit.eco_column_low``, ``_middle``, ``_high``, ``eco_last_column``
     - (2, 4)
     - 3, 6, 8, 9, 10
   * - ``input_unit.eco_full_line``, ``eco_pixel_last``
     - (1, 3)
     - 2, 3, 6, 8, 9
   * - ``input_unit.eco_line_continues`` (across the column edge)
     - (1, 3) and (2, 3)
     - both in 2 and 6; (2, 3) also in the default, 5 and 10
   * - ``histogram.counts_left``
     - (21, 3)
     - 2, 4, 5, 8, 10
   * - ``histogram.clear_request``, ``eco_counts_next``, ``eco_request_next``
     - (21, 4)
     - 3, 6, 7, 9
   * - ``histogram.eco_line_end``
     - (21, 5)
     - 4, 8
   * - ``histogram.eco_scan_cut``, ``eco_counts_kept``, ``eco_request_waits``,
       ``eco_scan_read``, ``eco_clearing_next``
     - (20, 4)
     - 7, 8
   * - ``histogram.eco_clear_request``, ``eco_bump_read_next``
     - (19, 4)
     - 4, 6, 9, 10
   * - ``histogram.eco_report_after_cut``
     - (21, 1)
     - default, 8, 9
   * - ``histogram.eco_clock_enable_next``
     - (17, 4)
     - 9

So the default draw alone, which the ECO's whole sign-off runs, covered only
``eco_report_after_cut`` and half of ``eco_line_continues``. With the ten
draws every new cell was checked, ``eco_clock_enable_next`` by the ninth
alone. The record of r06 says that a draw depends on its seed and not on the
layout. That is not exact: the draw weights each window by its signal
wiring, so a changed layout can move a draw. On the layouts of r06 and r07
the ten draws took the same windows.

Flow timing against the sign-off
================================

The worst 25 setup endpoints at SS and the worst 25 hold endpoints at FF
of r07's sign-off were timed in one-corner sessions of the project's own
(``scripts/timing_correlation.tcl``, run with OpenROAD from the project's
root), once with the flow's SPEF (``build/eco/final/dismon.spef``) and once
with the sign-off's (``parasitics/SS.spef`` and ``FF.spef`` of its run):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup, SS (ps)
     - Worst hold, FF (ps)
   * - sign-off
     - +57.1
     - +8.4
   * - own session, sign-off's SPEF
     - +57.1
     - +8.4
   * - own session, sign-off's SPEF and its sequential Liberty
     - +57.1
     - +8.4
   * - own session, flow's SPEF
     - +44.5
     - +8.7
   * - flow's final stage (both corners loaded)
     - +40.0
     - +8.7

With the sign-off's SPEF all 50 slacks equal the sign-off's to 0.1 ps, so
the libraries, derates, clock reconvergence pessimism (24.3 ps on the worst
path against the flow's 24.0) and constraints agree. The gap is the
extraction. The flow's extractor and the sign-off's are different engines
reading the same rules file, and the flow's gives 9% more capacitance over
all nets (67.7 against 62.1 pF). Setting the sign-off's via resistances in
the flow's extraction, or leaving out its timing option, did not change
that total. Over the 25 setup paths
the sign-off reads 6.1 to 12.6 ps more slack (8.0 on average), and over the
25 hold paths 0.1 ps more to 0.7 ps less. The flow's sessions that load
both corners read setup another 1.5 to 4.5 ps worse.

The block specification (Release 2.0, Flow margins against the sign-off)
sets the grade's margins from this. The grade's own layout is compared the
same way in run r09.
