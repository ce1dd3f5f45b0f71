=====================================
Mackerel-DISMON interface
=====================================

This document specifies what is seen at the ports of ``dismon``, fully
enough to verify the block from them.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 941 ps in ``func``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - [7:0] left luma, [15:8] right luma; configuration data on packet beats
   * - ``s_axis_tuser``
     - in
     - 2
     - [0] start of frame, [1] configuration packet beat
   * - ``s_axis_tlast``
     - in
     - 1
     - last pixel of a line
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     -
   * - ``m_axis_disp_tdata``
     - out
     - 16
     - map word
   * - ``m_axis_disp_tuser``
     - out
     - 1
     - first word of a map frame
   * - ``m_axis_disp_tlast``
     - out
     - 1
     - last word of a map line
   * - ``m_axis_disp_tvalid``
     - out
     - 1
     -
   * - ``m_axis_disp_tready``
     - in
     - 1
     -
   * - ``m_axis_rpt_tdata``
     - out
     - 64
     - line or frame report
   * - ``m_axis_rpt_tlast``
     - out
     - 1
     - 1 on a frame report, 0 on a line report
   * - ``m_axis_rpt_tvalid``
     - out
     - 1
     -
   * - ``m_axis_rpt_tready``
     - in
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 until the flow stitches the chains

All three streams follow AXI4-Stream: a transfer happens on a rising edge
of ``clk`` with ``tvalid`` and ``tready`` both high. Once ``tvalid`` is
high on an output, it and the data stay until the transfer. Every output
comes straight from a flop.

Input stream
============

Beats
-----

.. list-table::
   :header-rows: 1

   * - ``tuser[1]``
     - ``tuser[0]``
     - Beat
   * - 0
     - 1
     - first pixel of a frame (start of frame)
   * - 0
     - 0
     - pixel
   * - 1
     - x
     - configuration packet beat

A line is the pixel beats up to and including the one with ``tlast``. A
start-of-frame beat opens a frame and closes the open one, if any. Pixel
beats that arrive while no frame is open (after reset, or after a
configuration packet) are accepted and dropped, and produce no output.
A legal frame has lines of 128 to 1920 pixels, all of one width. The
outputs for other streams are given under "Streams that break the rules"
below.

Configuration packet
--------------------

A packet is four consecutive beats with ``tuser[1] = 1``. Beat ``i``
carries bits ``[16 i + 15 : 16 i]`` of the 64-bit packet. ``tlast`` should
be set on the fourth beat and is ignored. Any pixel beat between packet
beats, a dropped one included, drops the incomplete packet. Packets belong
between frames: every configuration beat closes the open frame, if any. A
packet sent between two lines of a frame therefore ends that frame, and the
frame's remaining lines are dropped until the next start of frame. A
complete packet becomes the pending set, replacing any earlier pending set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value, releases 1.0 to 2.1
     - Reset value, release 2.2
   * - [9:0]
     - ``p_near``, near percentile point per 1024
     - 51
     - 51
   * - [19:10]
     - ``p_far``, far percentile point per 1024
     - 973
     - 973
   * - [30:20]
     - ``E``, edge-zone width in pixels
     - 64
     - 96
   * - [40:31]
     - ``parallax_limit``, depth budget for ``far - near``, quarter pixels, unsigned
     - 200
     - 200
   * - [50:41]
     - ``divergence_limit``, quarter pixels, signed
     - 40
     - 32
   * - [54:51]
     - ``u``, uniqueness ratio
     - 2
     - 3
   * - [63:55]
     - reserved, ignored
     -
     -

Release 2.2 changes the reset values of ``E``, ``divergence_limit`` and
``u`` only, so its outputs differ from release 2.1's only in frames that
start before the first complete packet after a reset.

At every accepted start-of-frame beat the pending set is captured for that
frame. Every map word, line report and frame report of the frame uses the
captured set. A packet that arrives during a frame's blanking after the
frame has closed therefore applies from the next start of frame, and so
does the first packet after reset.

Disparity stream
================

For every input line ``n >= 6`` of an open frame the block sends one map
line of ``W`` words, in column order. ``tlast`` is set on the last word of
each map line and ``tuser`` on the first word of map line 0. The word format
and its computation are in the block specification.

Report stream
=============

One line report follows each map line, after the map line's last word has
been computed. One frame report follows the last line report of each
frame, when the frame has closed (at the next start of frame or
configuration packet). A frame with fewer than seven lines gives only a
frame report. Report words keep their order and are never dropped: a map
line does not start, and a frame-closing beat does not take effect, until
the report entry for it is reserved. The input can take one such beat while
no entry is free and holds it, with ``s_axis_tready`` low, until one is, so
backpressure on ``m_axis_rpt`` stalls ``s_axis`` instead of losing reports.

Line report (``tlast = 0``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - map line number within the frame
   * - [11]
     - empty (no valid word)
   * - [12]
     - edge-zone flag
   * - [13]
     - divergence flag
   * - [14]
     - depth-budget flag
   * - [15]
     - 0
   * - [24:16]
     - ``near`` percentile, quarter pixels, signed (0 when empty)
   * - [33:25]
     - ``far`` percentile (0 when empty)
   * - [44:34]
     - valid word count
   * - [55:45]
     - edge-zone count
   * - [63:56]
     - frame number, modulo 256

Frame report (``tlast = 1``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - map lines in the frame
   * - [11]
     - some line was empty
   * - [12]
     - some line had the edge-zone flag
   * - [13]
     - some line had the divergence flag
   * - [14]
     - some line had the depth-budget flag
   * - [15]
     - 0
   * - [24:16]
     - least ``near`` over the non-empty lines (0 if none)
   * - [33:25]
     - greatest ``far`` over the non-empty lines (0 if none)
   * - [44:34]
     - lines with at least one of the three flags
   * - [55:45]
     - empty lines
   * - [63:56]
     - frame number, modulo 256

The frame number is 0 for the first frame after reset and counts frame
reports.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration beat while a frame is open (between lines or inside a
       line)
     - the frame closes at that beat, its frame report follows its last
       line report, and its remaining pixel beats are dropped until the next
       start of frame. A line that the beat cuts ends as a line of the pixels
       received so far
   * - start of frame inside a line
     - the open frame closes there, and the cut line ends as a line of the
       pixels received so far (see "Streams that break the rules")
   * - pixel beat after a packet or after reset, without start of frame
     - accepted and dropped, and a partial packet before it is dropped too
   * - two packets in one blanking
     - the second replaces the first as the pending set
   * - a frame-closing beat while the previous frame's report is still to be
       written
     - the input takes the beat and holds it, with ``s_axis_tready`` low,
       until that report is written, so the two frame reports keep their
       order
   * - both outputs stalled
     - each stream keeps its own order and loses nothing. The disparity
       output holds 6 words and the report output 4, and the input stops
       when either is full or its entries are reserved. The order between
       the two streams is free: a line report can leave before or after the
       last words of its map line
   * - ``rst_n`` low in the same cycle as a transfer on any port
     - the reset wins; a beat accepted in that cycle is lost, a word that an
       output transfers at that edge is delivered, and the words held behind
       it are discarded

Streams that break the rules
============================

The block takes the beats of these streams at the usual rate and handles
each line by its own pixel count. An input line of N pixels (3 to 2048)
that is line 6 or later of its frame gives a map line of N words, with
``tlast`` on the last word, and one line report. A line normally ends at
its ``tlast`` beat. It also ends, without ``tlast``, where a start of frame
or a configuration beat closes the frame in the middle of it, and after its
2048th pixel exactly as if that pixel carried ``tlast``, so that the next
pixel starts a new line. The latency rule below holds for the words of all
these lines. This is the behaviour of release 1.1. Release 1.0 differs in
three streams, which are listed at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stream
     - Disparity output
     - Report output
   * - start of frame or configuration beat after N pixels of a line
     - the cut line ends as a line of N pixels, which gives N words from
       line 6 on and none before
     - the cut map line's report, then the frame report, which counts the
       cut line among its map lines
   * - a line of N pixels in a frame whose first line has another width
       (``tlast`` early or late)
     - N words, computed from the line and the line buffers as given below
     - the report of those N words, with the edge zones of the frame's first
       line
   * - a frame of lines shorter than 128 or longer than 1920 pixels, up to
       2048
     - N words a line, as in a legal frame
     - as in a legal frame, except where a scan is cut short (below). A first
       line of 2048 pixels puts every column in the edge zones, because the
       frame width is held modulo 2048
   * - a line of more than 2048 pixels
     - the line ends after its 2048th pixel, and its remaining pixels make
       the next lines of the frame, again of up to 2048 pixels. From line 6
       on each of these lines gives its own map line. A first line of more
       than 2048 pixels sets the frame width as a first line of 2048 pixels
       does
     - one line report for each of these map lines, counted among the
       frame's map lines
   * - pixel beats while no frame is open
     - none
     - none

Rows above a line
-----------------

The census of a map line takes the six lines above it from the line
buffers. These keep, for every group of eight columns (0 to 7, 8 to 15 and
so on), the last six lines that reached the group. A line writes a group
when the pixel of the group's last column arrives, or at ``tlast``. In the
group where ``tlast`` falls, the columns past the line's end take the
pixels last received at the same positions of a group (beats dropped while
no frame is open do not count), which are normally those of the line's
previous group. A line cut by a frame close leaves its unfinished group
unwritten. Neither reset nor a start of frame clears the buffers, and their
contents are unknown after power-up. A reset drops the left pixels still in
the delay line, so rows written before a reset are unspecified after it.

In a legal frame every line above a map line reaches all of its columns, so
this is the census of the block specification. After a shorter line the
next six lines see older rows past its end. For example, after a line of
100 pixels in a frame of width 256, the next line sees in columns 104 to 255
the rows above as if the short line had not been sent, one line further
back, and in columns 100 to 103 a row that holds the short line's pixels of
columns 92 to 95. A longer line sees, past the end of the lines above it,
whatever older lines last reached those columns, possibly in earlier
frames. Its words there are unspecified as long as no line since power-up
or the last reset has reached them.

Lines beside a short line
-------------------------

The words of a map line follow these rules only when the lines just before
and after it in the stream have at least 64 pixels, and when a next frame's
first line that follows it and ends at its ``tlast`` has at least 72. A
first line that a frame close cuts sets no frame width, so 64 pixels are
enough there. The rest of a line of more than 2048 pixels counts as a line
of its own here. Beats dropped while no frame is open are not lines here.
Otherwise candidates near the ends of the map line can reach the census
words of the line two lines away, which carry the same line parity, and its
last words can take the next frame's width for their edge zones. The values
of its words and its report fields are then unspecified, while the number
of words and their tags still follow the rules, with three exceptions. A
map line of one or two pixels gives three words and can also take away up
to two words before the last from the map line just before it. Map line 0
with fewer than four pixels carries no ``tuser``.

A scan cut short
----------------

Counting from the cycle in which a map line's last word reaches the
histogram, the ranks take 10 cycles, and from cycle 11 the scan reads the
256 bin pairs of the line's bank in order, one a cycle. A pair that holds a
count is cleared two cycles after its read and delays the later reads by a
cycle, so the scan ends at cycle ``272 + n``, where ``n`` is the number of
pairs that hold a count. The two banks take turns with every map line since
reset. The last words of two map lines are as far apart as the beats that
end the lines, that is the ``tlast`` beats or the last pixels before a cut,
and up to two cycles more for a line cut by a configuration beat. This
holds while ``s_axis_tvalid`` stays high and both outputs are ready from the
first of these beats to the second. Otherwise they can be nearer or
further apart than the beats, though never nearer than 4 cycles for each
pixel of the second line, and whether the second line ends during the scan
of the first is unspecified. Either way only a line of fewer than
``(272 + n) / 4`` pixels, at most 132, can end during the scan of the map
line before it. A legal frame never does, because a 128-pixel line holds at
most 122 pairs with a count.

When a map line ends before the scan of the one before it has finished,
that scan stops there:

* The earlier line's report carries the empty flag, ``near``, ``far`` and
  valid word count of the last line report whose scan finished, in any
  frame. When no scan has finished since the last reset, the repeated
  fields are unspecified. Its line number, edge-zone count and frame
  number are its own. The divergence and depth-budget flags are tested on
  the repeated fields, and the edge flag on its own count and the repeated
  empty flag, so all three flags are 0 when the repeated empty flag is
  set.
* Pairs that the scan had not cleared keep their counts. The next map line
  that uses the same bank, two map lines later and possibly in the next
  frame, takes its percentiles over its own words and those counts, while
  its valid word count and empty flag cover its own words only. Its scan
  then clears the bank.

After the first frame report that follows a scan cut short, both banks are
cleared, one word of each a cycle, for 256 cycles. Counted from the cycle in
which the frame report is pushed (cycle 0), the bank writes take the edges
that end cycles 3 to 258, or 4 to 259 when the histogram clock was off in
cycle 1. The frame report comes after the frame's last line report, so
after its last scan, and a new frame's first map word reaches the
histogram at least 3,000 cycles after the last word of the frame before.
A frame that starts after a scan cut short therefore finds both banks
empty. No bank read is issued while the clear runs. A map word that reaches
the histogram during the clear is not counted in its bin, and a scan that
meets the clear waits for it and then reads zeros, which also lets the next
map line cut that scan short. The empty flag, ``near``, ``far``, valid
word count and flags of such map lines, and the fields of their frame
report built from them, are then unspecified. Their line number,
edge-zone count and frame number stay exact. That needs a frame whose first map words follow its
start within about 800 cycles, and so lines of fewer than 128 pixels before
its first map line, which breaks the rules again. A stream that never sets
off a clear, such as every legal one, gives the same bank accesses as
release 1.0.

For example, in a frame of width 256 whose map line 1 has 64 pixels, with
``s_axis_tvalid`` held high, map line 1 ends 256 cycles after map line 0.
The report of map line 0 repeats the fields of the last finished scan. The
scan reads pair 250 (disparities near +61 pixels) no earlier than cycle
261, so counts of map line 0 there are still in the bank. They pull down
the ``far`` percentile of map line 2 when that line has words beyond +61
pixels. When map line 1 is the frame's last, the clear after its frame
report takes the counts away, and the next frame's map lines are those of
the same frame sent alone.

Recovery
--------

After every stream above, the block goes on taking beats, and the next
start of frame opens a frame with the pending configuration. From there on
the outputs are those of a legal stream. What a frame that is already open
does with a line that breaks the rules is as given above.

A closing beat that waits for the previous frame's report (``s_axis_tready``
low) does not stop the pad slots that push that frame's last words out of
the delay line, even when it cuts a line. A closing beat that cuts a line
and waits for a report entry holds back the cut line's last words until the
beat takes effect.

Release 1.0
-----------

Release 1.0 recovers at the next start of frame in all but three of these
streams:

* After a map line of more than 2048 pixels, line reports are numbered and
  assigned one line late, a frame report waits for a line of a later frame,
  and the input can stop. The 2049th pixel starts the next line before
  line 6, as in release 1.1, but in a map line the words of the next line
  join the long map line. Only a reset recovers.
* Counts left by a scan cut short can change the percentiles of the next
  frame's map line 0.
* A frame that follows straight on from another frame and whose first line
  is cut by a start of frame or a configuration beat after 67 pixels or
  fewer stops the input for good. The closing beat waits for the previous
  frame's report, which waits for words that only pad slots would push out,
  and an open line holds the pad slots back. Only a reset recovers.

Latency and throughput
======================

With both outputs ready, the map word of map line ``k``, column ``x`` is in
the port register with ``m_axis_disp_tvalid`` high exactly ``P = 18``
cycles after the edge that accepted the beat of input line ``k + 6``,
column ``x + K`` of the same frame, with ``K = 68``, for every ``x`` with
``x + K <= W - 1``. Of these 18 cycles, 5 lie between the acceptance and
the edge at which the window presents the pixel's last group to the lanes,
so the block's latency as the requirements count it is ``18 - 5 = 13``.
The rule holds whatever the gaps in ``s_axis_tvalid``, because a beat's
slot always starts two cycles after its acceptance. ``s_axis_tready`` is
raised only when a slot can start at that time.

With ``s_axis_tvalid`` held high, pixel beats are accepted one every 4
cycles (``G``) with no bubble across lines and frames, which is
265.6 Mpixel/s at 1.0625 GHz. Configuration beats and dropped pixel beats
are accepted one every 4 cycles, and at 16 lanes one a slot (8 cycles)
while slots run.

Reset
=====

``rst_n`` must be held low for at least 16 cycles. ``s_axis_tready``,
``m_axis_disp_tvalid`` and ``m_axis_rpt_tvalid`` are low from the first
cycle after ``rst_n`` is sampled low. ``s_axis_tready`` stays low until
the histogram banks are cleared, and it is first high after the 258th edge
following the edge that samples ``rst_n`` high. After reset no frame is
open, the configuration is at its reset values and the frame number is 0.
A beat offered in the first cycle after reset therefore waits for
``tready``, and a pixel beat is dropped unless it starts a frame.

Both ``tready`` on the input and the two output ``tvalid`` flops take
``rst_n`` or ``s_axis_tvalid`` through one gate before their register,
which the plan's rule of no logic between a pin and its register does not
allow. The input's ``tready`` needs ``s_axis_tvalid`` to keep a fixed
latency from acceptance, and the output ``tvalid`` needs ``rst_n`` to be
low in the first cycle of reset, before a reset copy can act. Both paths
are timed against the port budgets like any other input path.

Release 3.0, the UHD derivative
===============================

Release 3.0 has release 1.0's ports, widths, timing and reset, and all
that is given above holds for it except the widths below and the report
layout. A legal frame has lines of 128 to 3840 pixels, all of one width,
and up to 2160 lines. The configuration packet is unchanged.

.. list-table::
   :header-rows: 1

   * - Rule
     - Releases 1.1 to 2.2
     - Release 3.0
   * - legal line width
     - 128 to 1920 pixels
     - 128 to 3840 pixels
   * - a line ends without ``tlast`` after pixel
     - 2048
     - 4096
   * - frame width held modulo
     - 2048
     - 4096
   * - map line numbers and counts modulo
     - 2048
     - 4096
   * - frame number modulo
     - 256
     - 64

Each item of "Streams that break the rules" holds with 4096 in place of
2048. A frame of lines longer than 3840 pixels, up to 4096, gives N words a
line as a legal frame does, and a first line of 4096 pixels puts every
column in the edge zones. The line buffers of release 3.0 keep groups of
sixteen columns (0 to 15, 16 to 31 and so on), so in the example under
"Rows above a line" the next line sees the older rows in columns 112 to
255, and in columns 100 to 111 a row that holds the short line's pixels of
columns 84 to 95.

In release 3.0, ``m_axis_disp_tlast`` and ``m_axis_disp_tuser`` are 0 in
every cycle in which ``m_axis_disp_tvalid`` is low, from the fifth cycle of
a reset on. In the first four cycles of a reset they may still show the
last word that the winner sent, because the reset reaches the winner and
then the port register through two registered copies.
``m_axis_disp_tdata`` is unspecified whenever ``m_axis_disp_tvalid`` is
low.

Line report of release 3.0 (``tlast = 0``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - map line number within the frame, bits [10:0]
   * - [11]
     - empty (no valid word)
   * - [12]
     - edge-zone flag
   * - [13]
     - divergence flag
   * - [14]
     - depth-budget flag
   * - [15]
     - map line number, bit 11
   * - [24:16]
     - ``near`` percentile, quarter pixels, signed (0 when empty)
   * - [33:25]
     - ``far`` percentile (0 when empty)
   * - [44:34]
     - valid word count, bits [10:0]
   * - [55:45]
     - edge-zone count, bits [10:0]
   * - [61:56]
     - frame number, modulo 64
   * - [62]
     - valid word count, bit 11
   * - [63]
     - edge-zone count, bit 11

Frame report of release 3.0 (``tlast = 1``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - map lines in the frame, bits [10:0]
   * - [11]
     - some line was empty
   * - [12]
     - some line had the edge-zone flag
   * - [13]
     - some line had the divergence flag
   * - [14]
     - some line had the depth-budget flag
   * - [15]
     - map lines in the frame, bit 11
   * - [24:16]
     - least ``near`` over the non-empty lines (0 if none)
   * - [33:25]
     - greatest ``far`` over the non-empty lines (0 if none)
   * - [44:34]
     - lines with at least one of the three flags, bits [10:0]
   * - [55:45]
     - empty lines, bits [10:0]
   * - [61:56]
     - frame number, modulo 64
   * - [62]
     - lines with a flag, bit 11
   * - [63]
     - empty lines, bit 11

Every field of releases 1.0 to 2.2 keeps its bits, so a reader that masks
bits 15 and 63:62 and takes the frame number modulo 64 reads an HD stream
of release 3.0 as it reads release 2.2's. The frame number is the one
difference that an HD stream shows: from the 65th frame after reset,
bits 63:62 are 0 where release 2.2 gives the frame number's top bits.
