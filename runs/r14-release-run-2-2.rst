===========================================================
r14: the release run of releases 1.0, 1.1, 2.0, 2.1 and 2.2
===========================================================

Run r14 is the release run of release 2.2 (run r13): ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit abf365f beside the
locked copy, with no ``build/`` folder, at the Makefile's thread counts
(``THREADS`` 4 and ``ROUTE_THREADS`` 8, neither set on the command
line). It rebuilt release 1.0's layout and every release's source copy,
then ran the five sign-off runs one at a time in release order while a
second lane built the layouts, proofs and views of releases 1.1 to 2.2
ahead of them and then ran each release's own checks. Every
configuration gave ``SIGNOFF PASS`` with the release bars and nothing
pending, every own check passed, and make exited with 0. Between
f14c6b5, the commit that r13 signed off, and abf365f the design, flow
and configurations are unchanged: the changes are the documents, r13's
record and picture, ``runs/signoff.csv`` (r13's figures), the picture
and window scripts of release 2.2, the renamed copy in release 2.2's
own equivalence proof (run r13), and the order of ``make signoff``
(below).

The run started at 07:37:54 and ended at 11:17:08 UTC, 219 minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Minutes
   * - release 1.0's synthesis and layout, every source copy, then in the
       second lane the views and proofs of 1.0 and the layouts, proofs and
       views of 1.1 to 2.2
     - 07:37:54
     - 07:45:46
     - 8
   * - second lane: own checks of 1.0 to 2.2
     - 07:45:46
     - 07:57:52
     - 12
   * - sign-off run of release 1.0 (``dismon``)
     - 07:39:44
     - 08:09:21
     - 30
   * - sign-off run of release 1.1 (``dismon_recovery``)
     - 08:09:21
     - 08:34:04
     - 25
   * - sign-off run of release 2.0 (``dismon_1200``)
     - 08:34:04
     - 09:16:48
     - 43
   * - sign-off run of release 2.1 (``dismon_1200_lp``)
     - 09:16:48
     - 10:09:36
     - 53
   * - sign-off run of release 2.2 (``dismon_1200_eco``)
     - 10:09:36
     - 11:17:08
     - 68

The times are those of the status files in ``build/signoff/lanes/``.

A first attempt
===============

The run was first started at 07:24 on commit 35fe711, whose ``make
signoff`` ran two lanes of whole releases side by side (1.0, 1.1 and 2.0;
2.1 and 2.2), with ``.ci/run`` on another clone beside it. Ten minutes in,
release 1.0's sign-off run and release 2.1's ran together with CI's
mutant proofs, memory in use reached 41.3 GB of 47 GB, and the kernel
killed release 1.0's sign-off run (15.2 GB resident). The attempt and
the CI run were stopped. One sign-off run alone peaks at about 24 GB in
this run (28 GB in run r13 with two equivalence jobs beside it), so
``make signoff`` (commit abf365f) runs the sign-off runs one at a time and
builds everything else beside them, which its layouts, at 2 to 4 GB, and
own checks allow. The sign-off runs took 30, 25, 43, 53 and 68
minutes, so the release run can't be much shorter on this machine.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS dismon: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dismon_recovery: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dismon_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dismon_1200_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dismon_1200_eco: 32 passed; not applicable: antenna, levels

Faults caught: 21 of 21, 4 of 4, 11 of 11, 17 of 17 and 17 of 17. Record:
21, 21, 22, 22 and 22 figures within 2% of ``runs/signoff.csv``.
``sram_clock_as_2_0`` was caught again by 0.111 ps (``1 of 26546
endpoints miss, by 0.000111 ns in all``), as in r11 and r12.

Own checks
==========

Every own check of every release passed, the floorplan check included
(``check_floorplan: build/grade_eco/final/dismon.def passes``). Release
2.2's:

.. code-block:: text

   PASS check-scan: scan flops 12653, on chains 12653, other flops 0, spare flops set apart 32, 16 chains, 256 bits each shifted through
   PASS check-vt: 164 of 41886 standard cells are SLVT (0.4%, at most 35%), spare cells set apart 218 (name begins with spare_, every input but CLK tied)
   PASS check-power: idle standard-cell power 4.9% of full load, at most 15% (1.338 against 27.304 mW; SS corner, extracted parasitics, clock 0.833 ns)
   PASS check-sram-derate: setup at SS through the SRAMs +44.1 ps with their delays 1.50 times late (at least 0)

Layouts
=======

Every final DEF has the MD5 sum of the one that runs r11 to r13 used:
1.0 32f4279d..., 1.1 edd8950a..., 2.0 3b268f15..., 2.1 f18690b5... and
2.2 5e0d83c3... (netlist a9146e9d...), and 2.2's picture is r13's
(67856c95...). So every figure equals r13's and earlier runs'. The
release run's DRC drew the default 65 windows of each layout.

.. image:: r13-eco-changes.png
   :width: 600

The picture is run r13's, which the release run's GDS repeats.

CI
==

``.ci/run`` on a clean clone of ec4b5da (abf365f with the tools' README)
with an empty ``HOME`` passed in 37 minutes beside the release run, from
10:05:37 to 10:42:42. It ran at 2 threads (``THREADS=2`` in its
environment) in a memory group held to 14 GB, so that its mutant proofs
could not take the release run's memory; CI itself runs at the Makefile's
4 threads. It peaked at 13.1 GiB and was never held back.

Not checked
===========

- The release run did not start within the session's first hour (07:24
  for the first attempt and 07:37 for this one, against 05:45).
- The DRC of each sign-off run drew 65 of 322 windows. The extra draws of
  runs r10, r11 and r13 were not repeated.
