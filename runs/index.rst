====
Runs
====

Each row is one flow run that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and the 28 ps setup uncertainty of the
constraints. Until the clock tree is built, clocks are ideal and parasitics
are estimated from placement, so those figures are estimates. A routed run
gives the sign-off command's figures from the extracted layout, with hold at
the worse of SS and FF. ``runs/signoff.csv`` holds the figures that the
last recorded sign-off run of each configuration wrote (r06 for
``dismon``, r07 for ``dismon_recovery``, r09 for ``dismon_1200``, r11 for
``dismon_1200_lp``, r13 for ``dismon_1200_eco``, r16 for ``dismon_uhd``). Runs r09 to r11, the
figures of r12 and runs r13 and r14 are at the grade's period of 833 ps, the others
at 941 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Cells
     - Record
   * - r01
     - d5e8db8
     - 16
     - global placement
     - +10.3
     - 0
     - +3.1
     - not routed
     - not routed
     - 6,459
     - 31,828
     - `r01 <r01-trial-16-lanes.rst>`_
   * - r02a
     - f5ba4a3 without b7b598e
     - 32
     - global placement
     - -126.5
     - -358.2
     - -2.4
     - not routed
     - not routed
     - 7,467
     - 38,305
     - `r02 <r02-lanes-32.rst>`_
   * - r02
     - f5ba4a3
     - 32
     - global placement
     - +20.1
     - 0
     - -5.3
     - not routed
     - not routed
     - 7,500
     - 38,485
     - `r02 <r02-lanes-32.rst>`_
   * - r03
     - f561d11
     - 32
     - GDS, whole sign-off (SIGNOFF PASS)
     - +87.1
     - 0
     - +7.6
     - 169 tracks over the adjusted capacity on 164 edges, none full
     - 0
     - 7,842
     - 42,142
     - `r03 <r03-routed-signoff.rst>`_
   * - r04
     - e80bb20
     - 32
     - GDS through the ECO stage (no repair needed), whole sign-off (SIGNOFF PASS, record compared)
     - +87.1
     - 0
     - +7.6
     - as r03
     - 0
     - 7,842
     - 42,142
     - `r04 <r04-eco-stage.rst>`_
   * - r05
     - 4539471 (layout), 6f708f8 (sign-off)
     - 32
     - GDS, whole sign-off from a clean checkout (SIGNOFF PASS, recorded)
     - +59.9
     - 0
     - +5.8
     - none after repair (3 edges by 1 track at the first route)
     - 0
     - 7,615
     - 39,546
     - `r05 <r05-lane-band-and-hold.rst>`_
   * - r06
     - 1f04e04 (layout), c4c973c (release run)
     - 32
     - GDS through the ECO stage (24 hold buffers on the scan inputs), whole sign-off from a clean checkout (SIGNOFF PASS, recorded), release run (SIGNOFF PASS with --release, repeated at 1f71247 on a new machine), release 1.0
     - +59.9
     - 0
     - +8.4
     - as r05
     - 0
     - 7,617
     - 39,570
     - `r06 <r06-release.rst>`_
   * - r07
     - f5dc9db (layout and release run)
     - 32
     - functional ECO of release 1.1 on the final layout of r06 (21 cells, 58 nets routed again), whole sign-off of the ECO configuration (SIGNOFF PASS, recorded), release run of both configurations from a clean checkout (SIGNOFF PASS with --release), release 1.1
     - +57.1
     - 0
     - +8.4
     - as r05 (only changed nets routed)
     - 0
     - 7,620
     - 39,591
     - `r07 <r07-eco-release-1-1.rst>`_
   * - r08
     - 96cb013 (record)
     - 32
     - no new layout: ten DRC draws on the ECO layout of r07 (each passed), and the flow's timing against the sign-off's on r07
     - as r07
     - 0
     - as r07
     - as r07
     - 0
     - 7,620
     - 39,591
     - `r08 <r08-eco-drc-and-timing-correlation.rst>`_
   * - r09
     - c8211db, e2eba8d, e837553 (layouts), 96cb013 (sign-off)
     - 32
     - the 1.2 GHz grade of release 2.0 in three layouts, GDS, whole sign-off of the third (SIGNOFF PASS, recorded)
     - +24.5
     - 0
     - +7.6
     - 5 tracks on 5 edges at the last global-route iteration, none short
     - 0
     - 7,902
     - 42,884
     - `r09 <r09-grade-1200.rst>`_
   * - r10
     - 1e56f89 (release run), 31ed192 (earlier release run)
     - 32
     - release run of 1.0, 1.1 and 2.0 from a clean checkout (SIGNOFF PASS with --release for all three), ten DRC draws on the grade's layout, release 2.0
     - +24.5
     - 0
     - +7.6
     - as r09
     - 0
     - 7,902
     - 42,884
     - `r10 <r10-release-2-0.rst>`_
   * - r11
     - faeee17 (recorded sign-off)
     - 32
     - release 2.1: five layouts, GDS, power recovery on the routed database, whole sign-off of the fifth (SIGNOFF PASS, recorded), ten DRC draws
     - +1.1
     - 0
     - +8.2
     - 5 tracks on 5 edges at the last global-route iteration, none short
     - 0
     - 7,833
     - 42,104
     - `r11 <r11-release-2-1.rst>`_
   * - r12
     - c86abf7 (release run)
     - 32
     - release run of 1.0, 1.1, 2.0 and 2.1 from a clean checkout (SIGNOFF PASS with --release for all four, own checks passed, 184 minutes), r11's layout rebuilt byte for byte, release 2.1
     - +1.1
     - 0
     - +8.2
     - as r11
     - 0
     - 7,833
     - 42,104
     - `r12 <r12-release-run-2-1.rst>`_
   * - r13
     - f14c6b5 (recorded sign-off)
     - 32
     - release 2.2: metal-only ECO on 2.1's final layout (six spare gates, 16 nets routed again, eight masks), whole sign-off (SIGNOFF PASS, recorded), five DRC draws
     - +1.1
     - 0
     - +8.2
     - as r11
     - 0
     - 7,833
     - 42,104
     - `r13 <r13-release-2-2.rst>`_
   * - r14
     - abf365f (release run)
     - 32
     - release run of 1.0 to 2.2 from a clean checkout (SIGNOFF PASS with --release for all five, own checks passed, 219 minutes, sign-off runs one at a time after a first attempt with two side by side ran out of memory), r13's layout rebuilt byte for byte, release 2.2
     - +1.1
     - 0
     - +8.2
     - as r11
     - 0
     - 7,833
     - 42,104
     - `r14 <r14-release-run-2-2.rst>`_
   * - r15
     - c4ef4c2 (throwaway netlist)
     - 32
     - release 3.0: two macro arrangements through global route in the computed core, the histogram SRAMs stacked at the east end chosen
     - +31.4 (global route, repaired)
     - 0
     - +8.6
     - 0 at the first global route, 2 tracks after repair
     - not routed
     - not recorded
     - not recorded
     - `r15 <r15-uhd-arrangement.rst>`_
   * - r16
     - 2a225d8 (first sign-off), 40227b5 (second, recorded)
     - 32
     - release 3.0: the derivative's first full pass to GDS, whole sign-off in both modes (FAIL on frozen, slack, faults and record, then SIGNOFF PASS, recorded), own checks passed, RTL freeze
     - +8.4 (-13.8 at the first sign-off)
     - 0
     - +7.4
     - 0
     - 0
     - 7,808
     - 40,711
     - `r16 <r16-uhd-first-pass.rst>`_
