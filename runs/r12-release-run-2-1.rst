======================================================
r12: the release run of releases 1.0, 1.1, 2.0 and 2.1
======================================================

Run r12 is the release run of release 2.1 (run r11): ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit c86abf7 beside the
locked copy, with no ``build/`` folder, at the Makefile's thread counts
(``THREADS`` 4 and ``ROUTE_THREADS`` 8, neither set on the command line;
the log shows 26 layout runs at 8 threads, 20 at 4, and each sign-off
run at ``-j 4``). It rebuilt and signed off release 1.0, then release
1.1 (``make eco-signoff``), release 2.0 (``make grade-signoff``) and
release 2.1 (``make grade-lp-signoff``), each with the project's own
checks. Every configuration gave ``SIGNOFF PASS`` with the release bars
and nothing pending, every own check passed, and make exited with 0.
Nothing of the design, flow or configuration changed from r11: between
faeee17, the commit that r11 signed off, and c86abf7 the changes are the
documents, r11's record and picture, ``runs/signoff.csv`` (the figures
that r11's ``--record`` run wrote), the subshell around the floorplan
check in ``make grade-lp-checks`` (r11), and the path that the floorplan
check prints.

The run started at 01:34:55 and ended at 04:38:39 UTC, 184 minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Minutes
   * - release 1.0: synthesis, layout, views, proof, sign-off, own checks
     - 01:34:55
     - 02:14:19
     - 39
   * - release 1.1: ``make eco-signoff``
     - 02:14:22
     - 02:49:30
     - 35
   * - release 2.0: ``make grade-signoff``
     - 02:49:48
     - 03:41:18
     - 52
   * - release 2.1: ``make grade-lp-signoff``
     - 03:41:35
     - 04:38:39
     - 57

The times are those of the build and report files. The four sign-off
runs went one after another, as ``make signoff`` runs them, and not side
by side: each takes 4 threads, but its faults check rebuilds layouts at 8
threads, and a sign-off run that times out fails, so the project keeps to
one whole sign-off at a time. ``.ci/run`` on another clean clone of
c86abf7 with an empty ``HOME`` shared the machine for 16 minutes during
release 1.0's sign-off (below).

.. image:: r11-grade-lp-routed.png
   :width: 600

The picture is run r11's: the release run's picture of release 2.1
(``build/grade_lp/final/dismon.png``) has the same MD5 sum,
c4905404983c5b1ff2b56f5580db074a, as the one that r11's picture was
scaled from.

Check lines
===========

The check lines of the four configurations (``dismon`` is release 1.0,
``dismon_recovery`` release 1.1, ``dismon_1200`` release 2.0,
``dismon_1200_lp`` release 2.1), taken from the run's log:

.. list-table::
   :header-rows: 1

   * - Check
     - ``dismon``
     - ``dismon_recovery``
     - ``dismon_1200``
     - ``dismon_1200_lp``
   * - frozen
     - N/A
     - PASS 7/7
     - PASS 4/4
     - PASS 4/4
   * - rebuilt
     - PASS 9/9
     - PASS 9/9
     - PASS 9/9
     - PASS 9/9
   * - lock
     - PASS 3/3
     - PASS 2/2
     - PASS 3/3
     - PASS 3/3
   * - antenna
     - N/A
     - N/A
     - N/A
     - N/A
   * - size
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - design
     - PASS 14/14
     - PASS 14/14
     - PASS 14/14
     - PASS 14/14
   * - structure
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - lvs
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - parasitics
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - equiv
     - PASS 6/6
     - PASS 6/6
     - PASS 6/6
     - PASS 6/6
   * - electrical
     - PASS 13/13
     - PASS 13/13
     - PASS 13/13
     - PASS 13/13
   * - placement
     - PASS 4/4
     - PASS 4/4
     - PASS 4/4
     - PASS 4/4
   * - corners
     - PASS 11/11
     - PASS 11/11
     - PASS 11/11
     - PASS 11/11
   * - slack
     - PASS 36/36
     - PASS 36/36
     - PASS 36/36
     - PASS 36/36
   * - crossings
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - grid
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - exceptions
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - constrained
     - PASS 19/19
     - PASS 19/19
     - PASS 19/19
     - PASS 19/19
   * - clocks
     - PASS 10/10
     - PASS 10/10
     - PASS 10/10
     - PASS 10/10
   * - sdc
     - PASS 20/20
     - PASS 20/20
     - PASS 20/20
     - PASS 20/20
   * - routing
     - PASS 6/6
     - PASS 6/6
     - PASS 6/6
     - PASS 6/6
   * - coverage
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - power
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - macros
     - PASS 11/11
     - PASS 11/11
     - PASS 11/11
     - PASS 11/11
   * - bench
     - PASS 15/15
     - PASS 15/15
     - PASS 15/15
     - PASS 15/15
   * - ir
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - gatesim
     - PASS 24/24
     - PASS 24/24
     - PASS 24/24
     - PASS 24/24
   * - drc
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
     - PASS 3/3
   * - mutants
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
     - PASS 2/2
   * - rtl
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
     - PASS 7/7
   * - levels
     - N/A
     - N/A
     - N/A
     - N/A
   * - goals
     - PASS 4/4
     - PASS 9/9
     - PASS 4/4
     - PASS 5/5
   * - faults
     - PASS 21/21
     - PASS 4/4
     - PASS 11/11
     - PASS 17/17
   * - record
     - PASS 21/21
     - PASS 21/21
     - PASS 22/22
     - PASS 22/22
   * - check-xprop rtl
     - PASS
     - PASS
     - PASS
     - PASS
   * - check-xprop netlist
     - PASS
     - PASS
     - PASS
     - PASS
   * - check-scan
     - PASS
     - PASS
     - PASS
     - PASS
   * - check-gating
     - PASS
     - PASS
     - PASS
     - PASS
   * - check-vt
     - PASS
     - PASS
     - PASS
     - PASS
   * - check-utilisation
     - PASS
     - PASS
     - PASS
     - PASS
   * - check-power
     - PASS
     - PASS
     - PASS
     - PASS
   * - own checks
     - passed
     - passed
     - passed
     - passed
   * - check-xprop-whole rtl
     - not run for this release
     - PASS
     - PASS
     - PASS
   * - check-xprop-whole netlist
     - not run for this release
     - PASS
     - PASS
     - PASS
   * - check_floorplan
     - not run for this release
     - passes
     - passes
     - passes
   * - check-sram-derate
     - not run for this release
     - not run for this release
     - not run for this release
     - PASS

.. code-block:: text

   PASS  faults       21 of 21 items passed, 418 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       4 of 4 items passed, 64 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dismon_recovery: 32 passed; not applicable: antenna, levels
   PASS  faults       11 of 11 items passed, 1110 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dismon_1200: 32 passed; not applicable: antenna, levels
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 1283 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dismon_1200_lp: 32 passed; not applicable: antenna, levels

With ``--release`` the record check compares each measured figure with
``runs/signoff.csv`` (r06, r07, r09 and r11's recorded runs) and passed
for all four. Release 2.1's ``record`` check was N/A in r11, whose
``--record`` run wrote the figures; here it compared 22 figures with
them.

Release 2.1's own checks, from the same log:

.. code-block:: text

   PASS check-xprop rtl: no unknown control output from cycle 5 to 4542
   PASS check-xprop netlist: no unknown control output from cycle 5 to 4542
   PASS check-scan: scan flops 12653, on chains 12653, other flops 0, spare flops set apart 32,
     16 chains, 256 bits each shifted through
   PASS check-gating: 12497 of 12653 flops behind a clock gate (98.8%, at least 90%), spare flops
     set apart 32 (name begins with spare_, every input but CLK tied)
   PASS check-vt: 164 of 41880 standard cells are SLVT (0.4%, at most 35%), spare cells set apart
     224 (name begins with spare_, every input but CLK tied)
   PASS check-utilisation: start of placement 54.7% (16420 of 30019 um2) against 54% within 1
     point, final 56.7%
   PASS check-power: idle standard-cell power 4.9% of full load, at most 15% (1.337 against
     27.304 mW; SS corner, extracted parasitics, clock 0.833 ns)
   own checks passed
   PASS check-xprop-whole rtl: no unknown control output from cycle 5 to 18797, and all 3924
     beats, 800 map words and 10 reports through
   PASS check-xprop-whole netlist: no unknown control output from cycle 5 to 18797, and all 3924
     beats, 800 map words and 10 reports through
   check_floorplan: build/grade_lp/final/dismon.def passes
   worst setup from the SRAMs: +44.1 ps, ending at histogram.bump_word[30]$_DFFE_PP_/D
   worst setup into the SRAMs: +340.3 ps, ending at histogram.banks[0].bank.memory/wd_in[12]
   PASS check-sram-derate: setup at SS through the SRAMs +44.1 ps with their delays 1.50 times
     late (at least 0)

The floorplan check now prints the DEF's path from the project's root;
runs r09 and r11 quote this run's lines for their layouts. For release
2.0 it printed ``check_floorplan: build/grade/final/dismon.def passes``,
and for release 1.1 ``check_floorplan: build/eco/final/dismon.def
passes``.

Planted faults
==============

The faults check caught every planted fault of every configuration: 21
of release 1.0, 4 of release 1.1, 11 of release 2.0 and 17 of release
2.1. Release 2.1's 17 were caught by the same checks with the same
lines as in r11 (each item's text in the report compared with r11's
table). The fault
``sram_clock_as_2_0`` (the SRAMs clocked as in release 2.0, their clock
nets routed again) was caught as in r11, and by the same margin:

.. code-block:: text

   sram_clock_as_2_0: caught by slack:hold/func/FF: -0.000111 ns (at least 0),
     right_front.line_word[54]$_DFFE_PP_/QN to right_front.lines01.memory/wd_in[118];
     1 of 26546 endpoints miss, by 0.000111 ns in all

Since the rebuilt layout still fails it, the fault was not changed. Its
margin of 0.1 ps stays a weakness: a layout that moved any of the
SRAM clocks by that much would leave the fault uncaught, and the record
of a later layout has to look at it again.

Release 2.1 beside its recorded run
===================================

The release run's final DEF of release 2.1 has the same MD5 sum as the
one that r11 signed off (f18690b5d4858649f3f94cbf74cc057c, with the
final netlist a6e3258818e8b5ac90d4960880ebad56), and the final DEFs
of releases 1.0 and 2.0 have the same MD5 sums as those that r11's build
folder held. Its views are byte for byte those in ``handoff-2.1/`` (the
``rebuilt`` check, 9 of 9). So no figure differs from r11:

.. list-table::
   :header-rows: 1

   * - Figure (``dismon_1200_lp``)
     - r11 (``--record``, commit faeee17)
     - r12 (``--release``, commit c86abf7)
   * - setup slack, SS
     - +1.061 ps
     - +1.061 ps
   * - hold slack, FF
     - +8.217 ps
     - +8.217 ps
   * - workload power at TT (goal at most 79.6 mW)
     - 79.138 mW
     - 79.138 mW
   * - synthesized cells, cell area
     - 36,310, 7,832.9 um2
     - 36,310, 7,832.9 um2
   * - wire length
     - 402,828 um (``runs/signoff.csv``)
     - 4.0283e+05 um (the log's figure line)
   * - standard cells by the own Vt check, SLVT
     - 41,880, 164 (0.4%)
     - 41,880, 164 (0.4%)
   * - spare cells
     - 224
     - 224
   * - hold buffers (instances named ``hold``)
     - 1,275
     - 1,275
   * - idle standard-cell power at SS (own check)
     - 4.9% (1.337 of 27.304 mW)
     - 4.9% (1.337 of 27.304 mW)
   * - setup at SS through the SRAMs, delays 1.5 times late
     - +44.1 ps
     - +44.1 ps
   * - planted faults caught
     - 17 of 17
     - 17 of 17

The hold buffers were counted in the release run's DEF by instance name
(1,275 components whose names begin with ``hold``); r11's count by macro
and pin group comes from ``scripts/sram_hold_paths.tcl`` and was not run
again, since the DEF is the same. The figures of the other three
configurations equal their records too: setup +59.9, +57.1 and +24.5 ps
at SS and hold +8.4, +8.4 and +7.6 ps at FF for releases 1.0, 1.1 and
2.0, and release 2.0's workload power at TT 79.635 mW.

CI
==

``.ci/run`` on a clean clone of commit c86abf7 with ``HOME`` set to an
empty folder and the environment otherwise cleared passed in 937 s (15.6
minutes), beside the release run's first part. It printed, among its
lines:

.. code-block:: text

   check_floorplan: build/flow/place/dismon.def passes
   SIGNOFF PARTIAL dismon_1200_lp (not signed off): 3 passed; not applicable: lock, placement; ...

Not checked
===========

* The release run's ten DRC draws were not repeated: its ``drc`` check
  drew the default 65 of 322 windows for each configuration. r10's and
  r11's ten draws stand for releases 2.0 and 2.1.
* The SRAMs are abstract models; the kit has no LVS deck and no antenna
  rules.
* The sign-off's rtl check rests on random simulation for 552 of 38,303
  compare points in release 2.1.
* ``make check-ports PORT_VIEWS=handoff-2.1`` was not run again, since the
  views are the same bytes as r11's.
* The commits after c86abf7 change only ``README.rst``, ``doc/`` and
  ``runs/`` other than ``runs/signoff.csv``, which the record check reads.
