==========================================================================
r15: release 3.0, the macro arrangement judged at global route
==========================================================================

Run r15 chose where the derivative's eight SRAMs stand (block
specification, Release 3.0, Floorplan). The plan's two rows of three line
SRAMs on the north and south edges leave 0.4 um between them in the
computed core (design review U1), so two other arrangements were laid out
through global route in the computed core, with channels sized by track
count (review finding C3) and every macro in R0:

* A, one row of eight along the north edge: six line SRAMs, then the two
  histogram SRAMs side by side, each with its own channel.
* B, the line SRAMs in the same row and the two histogram SRAMs stacked in
  one column at the east edge, with a 20 um gap of rows between the line
  row and the column for the histogram's logic.

Both layouts started from one throwaway netlist: release 2.2's RTL with
only the line SRAM wrapper and the census front end changed to the
256x256 macro, synthesized at 941 ps. The derivative's full RTL patch came
later and was laid out in arrangement B only (run r16). Arrangement A is
``histogram_stacked 0`` in the flow settings of the derivative.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, row of eight
     - B, histogram column
   * - channels (um)
     - 14.80, 5.47 x 5, 6.28, 5.46
     - 13.39, 4.06 x 5, column 8.37
   * - placed setup WNS / TNS at SS
     - +17.3 / 0 ps
     - +23.4 / 0 ps
   * - global route setup WNS, before and after repair
     - -1.2, +24.7 ps
     - -22.1, +31.4 ps
   * - hold after global route
     - +9.0 ps
     - +8.6 ps
   * - overflow, first global route and after repair
     - 1 and 1 track
     - 0 and 2 tracks
   * - fullest gcell
     - 95%, foot of the westmost channel
     - 97%, the same place
   * - wirelength
     - 576,357 um
     - 570,473 um
   * - hold buffers (into SRAMs)
     - 1,328 (209)
     - 1,493 (491)

The placed slack moves by up to 200 ps between placement seeds in both
arrangements (A: +28, -158, -115, +40, -143 and -14 ps over six seeds; B:
+23, -174, -128, +19 and +8 ps over five), so the placed figure alone could
not decide. Every seed that was taken through the clock tree and global
route closed setup there: A at +22 to +30 ps over four seeds and B at +27 to
+54 ps over five. The worst placed paths in the seeds that missed were
``output_unit.rpt_room`` through the input unit's hold logic to the
sequencer's credits, across the die from the east edge to the west edge
(-108 to -174 ps), and, in A only, the lanes' cost into the group stage's
minimum (-14 to -158 ps). The flow's repair closed both each time.

.. image:: r15-row-of-eight-placed.png
   :width: 45%
.. image:: r15-histogram-column-placed.png
   :width: 45%

.. image:: r15-row-of-eight-congestion.png
   :width: 45%
.. image:: r15-histogram-column-congestion.png
   :width: 45%

The upper pictures are the placed layouts, A on the left. The lower ones
are the global-route congestion over all layers (blue empty, green 50%,
yellow 80%, red full). M1 to M4 over the macros show as full because the
SRAMs block them. M5 over the SRAMs is the pins' escape layer and reaches
100% in patches, and the foot of each channel is the hottest spot in both
arrangements. In A, a 29 x 43 um pocket under the two histogram SRAMs
stayed empty, because every row there is below macros whose channels take
the pins.

B was kept: less wire, no overflow at the first global route, more setup
slack at global route in every seed, and the histogram's logic in rows
beside its SRAMs' pins. What B costs is 165 more hold buffers, and 282
more of them into the SRAMs, which the channels' track count allows for.

Both arrangements were laid out again through global route on the full
RTL with the flow of commit d46e280, A with ``histogram_stacked 0`` as its
only change (``make uhd-groute`` with that setting in a folder of its own).
This repeats the comparison from committed files:

.. list-table::
   :header-rows: 1

   * - Figure (full RTL)
     - A, row of eight
     - B, histogram column (run r16)
   * - channels (um)
     - 14.80, 5.47 x 5, 6.39, 5.46
     - 13.39, 4.06 x 5, column 8.37
   * - placed setup WNS at SS
     - +25.3 ps
     - +12.9 ps
   * - global route setup WNS, before and after repair
     - +6.1, +22.6 ps
     - -2.4, +39.1 ps
   * - hold after global route
     - +8.5 ps
     - +7.4 ps
   * - overflow after repair
     - 0
     - 0
   * - wirelength at global route
     - 587,914 um
     - 574,191 um
   * - hold buffers (into SRAMs)
     - 1,636 (452)
     - 1,182 (320)

B keeps less wire and more setup slack after repair, and on the full RTL
it also takes fewer hold buffers. The placed slack favours A here, by a
margin that the seeds above show to be within the placement's spread.

Not done: a third arrangement, placement seeds beyond those above, and
detailed routing of A.
