===========================================
r09: the 1.2 GHz grade of release 2.0
===========================================

Release 1.1's RTL, bench and cases, laid out again from synthesis at
833 ps in release 1.0's outline and pins (``make grade-layout``, the
patches in ``grade1200/`` on a copy in ``build/grade/source``). Three
layouts were built. The first two missed the frozen pins and the port
buffers, and the third was signed off.

.. image:: r09-grade-routed.png
   :width: 600

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow, final (ps)
     - Sign-off
   * - 1 (commit c8211db)
     - period 833 ps, release 1.0's core
     - setup +0.6, hold +7.6
     - not run: 85 of 143 pins lay elsewhere than in 1.0
   * - 2
     - pins taken from 1.0's final DEF
     - setup +1.6, hold +7.6
     - frozen passes; slack passes (+9.2 SS); electrical fails
   * - 3 (commit e837553)
     - the buffer at each functional port held
     - setup +15.6, hold +9.0
     - SIGNOFF PASS (commit 96cb013, ``--record``)

The pins moved in attempt 1 because ``place_pins`` spreads a side's pins
by the netlist's connections, and the grade's netlist is not 1.0's. The
grade's floorplan now runs ``place_pin`` for every signal pin with the
layer, box and place of 1.0's final DEF, and sets them PLACED as 1.0 has
them. Attempt 2 then failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 221 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_rpt_tready
   PASS  slack        36 of 36 items passed, 222 s

Setup repair after the clock tree had taken the port buffer of
``m_axis_rpt_tready`` out, because the report FIFO's paths from that port
were the worst of the block (review finding G4). From placement on, the
grade holds the buffer or inverter at each functional port with
``set_dont_touch``. The scan ports are left free, because the chains are
stitched again after the tree, and an attempt that held them too stopped
the tree stage on a held buffer. With the buffer in place, repair found the
time elsewhere on the same paths. No RTL change was needed (block
specification, Release 2.0).

Sign-off
========

``make grade-signoff SIGNOFF_FLAGS=--record`` in the checkout, 44 minutes
at 4 threads:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 111 s
   PASS  slack        36 of 36 items passed, 713 s
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  faults       8 of 8 items passed, 346 s
   SIGNOFF PASS dismon_1200: 31 passed; not applicable: antenna, levels, record
   PASS check-vt: 3642 of 42884 standard cells are SLVT (8.5%, at most 35%)
   PASS check-utilisation: start of placement 54.7% (16420 of 30019 um2) against 54% within 1 point, final 56.9%
   PASS check-power: idle standard-cell power 7.6% of full load, at most 15% (1.927 against 25.310 mW; SS corner, extracted parasitics)
   PASS check-xprop-whole netlist: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through
   check_floorplan: build/grade/final/dismon.def passes

The floorplan line above comes from the release run of run r12, which
rebuilt this layout with the same sign-off figures; the line of this run
named the DEF by a machine's absolute path, and the check now prints it
from the project's root.

The final netlist's proof against the grade's RTL passed (``make
grade-equivalence``), and so did the other own checks (four-state reset,
scan shift through all 16 chains of 256 bits, clock gating 98.8%). The two
planted faults of the review (``layout_of_941_ps``, ``group_without_slvt``)
were added after this run, and a faults run caught all ten:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 1298 s

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r07, release 1.1 at 941 ps
     - r09, release 2.0 at 833 ps
   * - setup slack, SS
     - +57.1 ps
     - +24.5 ps (``m_axis_rpt_tready`` to ``rpt_count``)
   * - hold slack, FF
     - +8.4 ps
     - +7.6 ps (a scan link into ``monitor.rpt_data``)
   * - placed standard cells
     - 39,591
     - 42,884
   * - SLVT share (own check)
     - 3.5%
     - 8.5%
   * - cell area
     - 7,619.9 um2
     - 7,901.6 um2
   * - hold buffers (flow report)
     - 1,325
     - 1,994
   * - clock insertion at SS, mean of the registers
     - 291.2 ps
     - 243.6 ps
   * - clock skew, port register skew
     - 51.2, 14.2 ps
     - 40.3, 19.3 ps
   * - idle standard-cell power at SS
     - 6.5%
     - 7.6%
   * - workload power at TT, leakage (estimate)
     - 70.5, 1.11 mW
     - 79.6, 1.16 mW
   * - static IR drop
     - 1.39%
     - 1.57%
   * - wire length
     - 394.6 mm
     - 397.1 mm
   * - throughput
     - 265.6 Mpixel/s
     - 300.0 Mpixel/s at 1.2 GHz
   * - latency, RTL and both netlists
     - 13 cycles
     - 13 cycles

The hold buffers grew mostly in the SRAM class (564 in r05 to 878), since
the faster tree moved the registers' clock arrivals closer to the SRAMs'
own. The broadcast drivers were not cloned again: their placed slack at
833 ps was +218.7 ps (``window.last_phase``, 32 copies of fanout 407),
+254.5 ps (``window.left_hold``, 400 copies of fanout 4) and +523.2 ps
(``left_front.census``, 49 registers of fanout 10), and after routing
+218.9, +188.0 and +434.1 ps (flow reports, high_fanout.txt).

Flow against the sign-off on the grade
======================================

As in run r08, the sign-off's worst 25 setup endpoints at SS and worst 25
hold endpoints at FF were timed in one-corner sessions on the flow's SPEF
(``scripts/timing_correlation.tcl`` in the grade's copy). The sign-off
read setup 0.2 ps less to 8.6 ps more than the flow (5.3 on average, the
worst path +24.5 against +21.0), and hold 0.7 ps less to 0.3 ps more. The
flow's final stage, with both corners loaded, read +15.6 ps. So the gap on
the grade's worst paths, which are short port paths, is smaller than on the
deep paths of r07, and one hold endpoint and one setup endpoint read
slightly better in the flow than at sign-off. The 4 ps hold margin covers
that.

Not checked
===========

The DRC of the grade ran the default draw only (65 of 322 windows) in
this run. Run r10 ran nine more draws on the same layout. The
sign-off's rtl check leaves 554 of 37,982 compare points to random
simulation, as before; the flow's own proof covered them. SRAM timing and
power rest on their abstract models and are estimates.
