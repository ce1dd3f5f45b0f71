=======================================
r04: the ECO stage, and sign-off again
=======================================

Run r04 put the ECO stage between detailed routing and fill (commit
e80bb20) and rebuilt the layout from the route stage on. The routed
block of r03 meets every path at SS and FF, so the stage repaired nothing:

.. code-block:: text

   routed         setup WNS    77.7 ps  TNS       0.0 ps  hold worst     7.6 ps  TNS       0.0 ps
   no ECO: every path meets its target
   extracted      setup WNS    77.7 ps  TNS       0.0 ps  hold worst     7.6 ps  TNS       0.0 ps

The final DEF is byte for byte the one of r03; the GDS differs only in its
header's date. The whole sign-off then ran again without ``--record``, so
that its figures were compared with those that r03 wrote to
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dismon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of r03, since the layout is the same. The own
checks gave the same figures as in r03, idle power 6.3% of full load among
them. The run took 24 minutes at 4 threads.

Repair path
===========

A stage that never repairs is not shown to work, so the ECO stage was also
run by hand, in a folder of its own, on the route stage rebuilt from the
global route of r03, with a hold target of 15 ps (``ECO_HOLD_MARGIN=15``),
above the block's 7.6 ps. This copy was not signed off and nothing of it is
in the flow:

.. code-block:: text

   routed         setup WNS    77.7 ps  TNS       0.0 ps  hold worst     7.6 ps  TNS       0.0 ps
   [INFO RSZ-0046] Found 2087 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3433 hold buffers.
   ECO: 3561 cells new, resized or moved, 7111 nets routed again
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 0.
   extracted      setup WNS    73.5 ps  TNS       0.0 ps  hold worst    14.8 ps  TNS       0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 routed
     - ECO at a 15 ps hold target
   * - setup WNS at SS (ps)
     - +77.7
     - +73.5
   * - hold worst (ps)
     - +7.6
     - +14.8
   * - hold buffers added
     -
     - 3,433
   * - nets routed again
     -
     - 7,111
   * - routing violations
     - 0
     - 0

The stage therefore repairs, legalises and routes a routed block to a clean
result. Hold ended 0.2 ps under the 15 ps target, because repair works on
the route stage's extraction and the new wires are extracted only after
routing. A 15 ps target is not used for the block: it costs 3,433 buffers
for margin that no requirement asks for.

Further DRC draws
=================

The DRC deck runs on 65 of the die's 322 windows a draw. Two more draws ran
on the same final layout, each with an output folder of its own
(``signoff run signoff/dismon.toml --only drc --seed N``):

.. code-block:: text

   --seed 2: PASS  drc          3 of 3 items passed, 519 s
   --seed 3: PASS  drc          3 of 3 items passed, 490 s

How far the three draws overlap was not measured, so up to 195 windows are
checked and at least 127 are not.

From a clean checkout
=====================

A fresh clone of commit 30a903a, with an empty build folder, ran
``make signoff`` at 4 threads: every stage from synthesis to GDS and the
hand-off views, the final netlist's equivalence proof (equivalent), the
whole sign-off and the own checks, in 30 minutes. It ended
``SIGNOFF PASS dismon: 28 passed``, with the record check passed against
``runs/signoff.csv``; the lock check had no locked copy to compare in that
folder and did not apply there. The own checks passed with the figures
above. ``.ci/run`` on another fresh clone of the same commit, with an empty
home folder, passed in 7 minutes.
