=====================================
Mackerel-DISMON block specification
=====================================

Mackerel-DISMON measures stereo depth on one input pair of the broadcast 3D
analyzer. It takes left and right luma lines from the scaler, finds a
disparity for every pixel by census matching over 128 candidates, and
reports per line and per frame whether the picture breaks its edge-zone,
divergence and depth-budget rules. The block is one flat ASAP7 hard macro,
``dismon``, with one clock (``clk``), one synchronous active-low reset
(``rst_n``) and two timing modes, ``func`` (941 ps) and ``shift`` (10 ns).

This document follows the architecture plan and the block owner's
requirements. Where it departs from the plan, the reason is given in place.
Port-level behaviour is in the interface specification (``interface.rst``);
this document covers the algorithm, the micro-architecture, memories,
clocking, reset, scan and floorplan.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 16
     - cost lanes; 16 or 32 are supported because ``LANES`` must divide 128
   * - ``G``
     - 128 / ``LANES`` = 8
     - cycles per slot (one pixel pair per slot)
   * - ``DISP_DEPTH``
     - 4
     - disparity words that the output can hold (FIFO plus port register)
   * - ``RPT_DEPTH``
     - 4
     - report words that the output can hold

Algorithm
=========

This section defines the results bit for bit. The reference model in
``model/`` implements exactly this, and the testbench compares the RTL
against it.

Frames and lines
----------------

An input frame is a sequence of lines ``n = 0, 1, ... H-1``, each of
``W`` pixel pairs (``128 <= W <= 1920``). Every line of a frame has the
same width. ``L[n][x]`` and ``R[n][x]`` are the left and right luma.

Census
------

For a centre at row ``r`` and column ``x`` the census word has 48 bits,
one for each neighbour ``(r + dy, x + dx)`` with ``dy, dx`` in -3 .. 3,
the centre itself left out. A bit is 1 when the neighbour is greater than
the centre. Bit ``i`` belongs to the neighbour whose raster index
``(dy + 3) * 7 + (dx + 3)`` is ``i`` for ``i < 24`` and ``i + 1`` for
``i >= 24``. Centres with ``3 <= x <= W - 4`` are *valid*; the three
columns at each end are not.

The map
-------

Map line ``k`` (``k = 0 .. H - 7``) has its centres on row ``r = k + 3``
and uses input rows ``k`` to ``k + 6``. It is produced while input line
``k + 6`` streams in, so a frame of ``H`` lines gives ``H - 6`` map lines,
each ``W`` words wide.

Costs
-----

For a valid left centre ``x`` and candidate ``i = 0 .. 127`` the
disparity is ``d = i - 64`` and the right centre is ``c = x + d``. The
cost is the Hamming distance between the left word at ``x`` and the right
word at ``c`` (0 .. 48) when ``c`` is a valid centre, and 63 otherwise.
Cost 63 therefore marks a candidate out of range. Candidate ``d = 0`` is
always in range, and the candidates in range form one contiguous interval.

Winner
------

The winner ``dw`` is the candidate of least cost. Among equal costs the
candidate nearest zero disparity wins, and between ``-a`` and ``+a`` the
negative one wins. In other words candidates are ranked by the key
``(cost, rank(d))`` with ``rank(d) = 2d`` for ``d >= 0`` and
``rank(d) = -2d - 1`` for ``d < 0``. ``best`` is the winner's cost.

``second`` is the least cost over every candidate except ``dw - 1``,
``dw`` and ``dw + 1`` (out-of-range candidates count as 63).

Refinement
----------

With ``cm`` and ``cp`` the costs of ``dw - 1`` and ``dw + 1`` (63 where the
candidate does not exist), ``N = cm - cp`` and ``D = 2 (cm + cp - 2 best)``.
The offset ``q`` in quarter pixels is:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``q``
   * - ``cm = 63`` or ``cp = 63`` (the winner is an end of the range), or ``D = 0``
     - 0
   * - ``8 |N| <= D``
     - 0
   * - ``D < 8 |N| <= 3 D``
     - ``sign(N)``
   * - ``8 |N| > 3 D``
     - ``2 sign(N)``

This is the parabola vertex ``N / D`` in pixels, rounded to the nearest
quarter with ties toward zero and clamped to +/-0.5. Because ``best`` is
the minimum, ``|N| <= D / 2`` whenever the neighbours are in range, so the
clamp is reached only at ``|N| = D / 2``.

The disparity is ``disp = 4 dw + q``, a 9-bit two's complement number of
quarter pixels (-256 .. 255, so -64.00 .. +63.75 pixels).

Uniqueness
----------

A pixel is rejected when ``16 * best > (16 - u) * second``, with ``u`` the
active uniqueness ratio (0 .. 15). A map word is *valid* when its left
centre is valid and the pixel is not rejected.

Border pixels (``x < 3`` or ``x > W - 4``) produce the word with
disparity 0, valid 0 and cost 63 (``0xFC00``). This is what the datapath
gives naturally: every candidate costs 63 and the tie rule picks ``d = 0``.

Map word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ``disp``, quarter pixels, two's complement
   * - [9]
     - valid
   * - [15:10]
     - ``best`` (63 for a border pixel)

Histogram and percentiles
-------------------------

Each map line counts its valid words in 512 bins, indexed by
``disp + 256``. With ``V`` valid words and a percentile point ``p``
(0 .. 1023, per 1024), the rank is ``floor(V * p / 1024)`` and the
percentile is the least ``b`` (as a disparity, ``bin - 256``) such that
the number of valid words with ``disp <= b`` is greater than the rank.
``near`` uses ``p_near`` and ``far`` uses ``p_far``. A line with
``V = 0`` is *empty*: both percentiles are reported as 0 and the
divergence and depth-budget tests are not made.

Monitor tests
-------------

For each map line, with ``E`` the edge-zone width and ``W`` the width of
the frame's first input line:

* edge-zone count: valid words with ``disp < 0`` and ``x < E`` or
  ``x >= W - E``; the edge flag is set when the count is not zero;
* divergence flag: not empty and ``far > divergence_limit`` (signed);
* depth-budget flag: not empty and ``far - near > parallax_limit``
  (unsigned).

Report formats are in the interface specification.

Configuration
-------------

A configuration packet sets the percentile points, the edge-zone width,
the two limits and ``u``. Every map word, line report and frame report of a
frame uses the set that was pending when the frame's start-of-frame beat
was accepted. The reset values are the defaults in the interface
specification.

Micro-architecture
==================

Slots
-----

The datapath advances in slots of ``G`` cycles. A slot carries one pixel
pair, or none (a pad slot). Every accepted pixel beat of an open frame
starts exactly one slot. After the last pixel of a line, when the next line
has not begun, the sequencer runs pad slots until the previous line has
drained, so pad slots never lie inside a line. The group phase counts 0 to
``G - 1`` within a slot.

A slot starts only when:

* the input holds the next pixel beat (or a pad slot is due),
* the disparity credits allow it (a slot that will produce a map word takes
  one credit, returned when the word leaves the port),
* for the first pixel of an input line that makes a map line, and for a
  beat that closes a frame, a report entry has been reserved,
* no reset is in progress.

Left delay and window
---------------------

The right luma goes straight into the right census front end. The left
luma goes through a delay line of 63 slots into the left front end, so that
the left word for centre ``x`` reaches the lanes together with the right
word for centre ``x + 63``. The window is a ring of 128 right census words,
each tagged with its centre-valid bit and its line parity. When the left
word for ``x`` is in the lanes, the window holds right words for
``x - 64 .. x + 63``.

In phase ``k`` lane ``j`` compares the left word with candidate
``i = k * LANES + j``. The ring rotates by ``LANES`` words every cycle of a
slot and on the last phase also shifts by one word, dropping the oldest
and taking the newest right word. A lane gives cost 63 when the left or
the right word is not a valid centre, or when their line parities differ
(a word of the neighbouring line, which the window holds at a line
boundary).

Lane, group and winner pipeline
-------------------------------

Latency is counted from the clock edge at which the window presents a
pixel's last group to the lanes (cycle 0) to the edge at which that
pixel's map word is in the port register with ``m_axis_disp_tvalid`` high
(cycle 13). The port-level form of this figure is in the interface
specification.

(stage chart to be filled from the RTL)

Memories
========

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - 3 per eye
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - two lines each, 8 pixels of each line in a word
   * - 2
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - histogram banks, two 16-bit bins a word

A line SRAM word holds the same 8 columns of two lines. For the slot of
column ``c`` a front end reads word ``c / 8`` from each of its SRAMs, takes
the six older rows of column ``c`` from the read data, and at the slot of
the last column of a word (or the line's last pixel, for a partly filled
word) writes back the lines shifted down by one, the new line going into
the first SRAM. The kit's model drives X on its read data unless the cycle
before was a read, so read data is captured in the cycle after the read
and nothing reads it later. The kit's models also OR each write into the
old word, so the wrappers simulate with the project's own model of each
macro (``models/``), whose writes replace the word.

Histogram bins are indexed by ``disp + 256``; word ``b / 2`` holds bins
``b`` (bits [15:0], even) and ``b + 1`` (bits [31:16]). A valid word
increments its bin by read, add and write within one slot. At the end of a
map line the banks swap. The scan reads all 256 words of the closed bank,
accumulates counts, finds both percentiles and writes zero back to every
word that held a count. It finishes within the next map line, which is at
least 128 slots (1024 cycles) long. After reset both banks are cleared
before ``s_axis_tready`` first rises.

Clocks, resets and clock gating
===============================

``clk`` is the only clock. There is no divided or asynchronous clock and
no clock-domain crossing.

``rst_n`` is synchronous and active low, registered next to its pin and
distributed through replicated registers. The minimum reset length is 16
cycles. Only control flops are reset; data flops are not, and every path
that they feed is qualified by a valid bit that is reset.

Four root clock gates (``dismon_clock_gate``) sit next to the clock entry:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - On while
   * - front end
     - both census front ends and the left delay line
     - a slot runs
   * - window
     - the window, the group phase counter and the left word
     - a slot runs
   * - winner
     - lane registers, group stage and winner
     - any stage holds a pixel
   * - histogram
     - histogram
     - an increment, scan or clear is in progress

Every enable comes straight from a flop next to its gate. The enables are
forced on during reset, so that every gated register sees clock edges
while it is reset. ``scan_en`` drives the test enable of every gate.

Scan
====

Full scan, muxed D, with 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]`` enabled by ``scan_en``. The scan ports stand in the RTL
with the outputs tied low and are rewired by the flow.
