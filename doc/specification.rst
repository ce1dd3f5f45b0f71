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

The design follows the architecture plan and the block owner's
requirements, and where it departs from the plan the reason is given in
place. What is seen at the ports is specified in the interface
specification.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 32
     - cost lanes; 16 or 32 are supported because ``LANES`` must divide 128
   * - ``G``
     - 128 / ``LANES`` = 4
     - cycles per slot (one pixel pair per slot)
   * - ``DISP_DEPTH``
     - 1 + ceil(18 / ``G``) = 6
     - disparity words that the output can hold (FIFO plus port register)
       and disparity credits, 4 at 16 lanes (see Output)
   * - ``RPT_DEPTH``
     - 4
     - report words that the output can hold

``LANES`` was set from the trial synthesis. At 941 ps the placed block held
31,828 standard cells at 16 lanes and 38,305 at 32 lanes, so 32 lanes comes
nearer the requirements' estimate of 48,000 placed cells. The planned size is
corrected to the routed block's 42,142 standard cells at 32 lanes, the clock
tree, scan and hold repair included (run r03), plus the eight SRAMs. The
layout of release 1.0 (run r06) has 39,570. At 32 lanes the block carries
265.6 Mpixel/s, twice the 132.8 Mpixel/s of the 16-lane plan, because the
lane count was chosen for size and not for speed.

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
* depth-budget flag: not empty and ``far - near > parallax_limit``, with
  the difference taken as a signed number, so a negative spread (possible
  when ``p_far < p_near``) never raises it.

A rejected pixel keeps its disparity and best cost in the map word, with
the valid bit at 0. Note that a zero-disparity object next to texture can
refine to -0.25 or -0.5 pixels at its boundary, and such a word counts as
negative parallax in the edge zone.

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
drained, so pad slots never lie inside a line. In release 1.1 a line that
a closing beat cuts also lets them run while that beat waits for the
previous frame's report (see Release 1.1). The cut line's own pad slots
start when the closing beat takes effect, so a closing beat that waits for
a report entry holds back the cut line's last words. The group phase
counts 0 to ``G - 1`` within a slot.

A slot starts only when:

* the input holds the next pixel beat (or a pad slot is due),
* the disparity credits allow it (a slot that will produce a map word takes
  one credit, returned when the word leaves the port),
* for the first pixel of an input line that makes a map line, and for a
  beat that closes a frame, a report entry has been reserved,
* no reset is in progress.

Census front end
----------------

Each eye has its own front end (``dismon_census``). It keeps the six
previous lines of its eye in three line SRAMs and a 7x7 window of luma in
flops. For every slot that carries a pixel at column ``c`` it gives the
census word of centre ``c - 3`` on the row three lines up. A slot takes
four cycles of the front end, counted from ``slot_start`` in phase 0:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work (registered at the end of the phase)
   * - 0
     - The slot's luma, column and line end are held, and the read of word
       ``c / 8`` is issued to the three SRAMs.
   * - 1
     - The SRAMs read the word. The new pixel goes into the line word, which
       gathers the current line eight pixels at a time.
   * - 2
     - The window shifts by one column, taking the six older rows of column
       ``c`` from the read data and the new pixel below them. When the slot
       ends a word, the three SRAMs write the word back with its lines moved
       down by one.
   * - 3
     - The 48 comparisons with the window centre are registered as
       ``census`` and ``census_valid``.

A slot ends a word at column ``c mod 8 = 7`` and at the line's last pixel,
whose word may be partly filled (see Line SRAMs). The write data in
phase 2 is the read data of the same cycle, passed from macro to macro
through wiring only. The kit's abstract model gives 218 ps from clock to
read data and 50 ps of write-data setup, which leaves about 645 ps of the
941 ps cycle for that wire after the 28 ps uncertainty. This figure rests
on the abstract model and is an estimate.

``census_valid`` is 1 when the slot carried a pixel at column 6 or more,
so that all seven window columns belong to the current line. For the first
six pixels of a line the window still holds the end of the line before. A
pad slot leaves the window and ``census`` alone and clears
``census_valid``. Whether the frame already has six earlier lines is not
known here, and the pixel path tags it.

Both outputs change only at the edge that ends phase 3. They are therefore
stable from phase 4 of one slot through phase 3 of the next slot, and the
window can take them at any edge in that interval. At ``G = 4`` the
interval is the whole of the next slot. The four phases of one slot must
not overlap those of the next, and the SRAM port is busy in phases 1 and 2
only, so the front end needs ``G >= 4``, which both supported lane counts
meet. The front-end clock gate is on in every cycle of a slot.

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

The groups of a pixel reach the winner in candidate order, one a cycle
during its slot, so a later group can border the running winner only across
its own first lane. The running merge keeps:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - best cost, index and rank
     - the running winner under the tie rule
   * - minus cost
     - cost of the candidate below the winner (63 when there is none)
   * - plus cost
     - cost of the candidate above the winner, pending while the winner is a
       group's last lane and filled from the next group's first cost
   * - second
     - least cost outside the winner and its two neighbours
   * - last cost
     - the previous group's last cost, which becomes the minus cost when the
       next group's first lane wins

When a group's best beats the running best, the new second is the lesser of
the old best, the old second and the group's best outside its own winner's
neighbours, with the previous group's last cost left out when the new
winner is the group's first lane. When the running winner is the previous
group's last lane, the group's best over lanes 1 to ``LANES - 1`` joins the
second, because the group's lane 0 is then the winner's neighbour (review
case R3). The merge is one cycle, the one loop of the pipeline.

The pipeline is the same at 16 and 32 lanes:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - the window presents the pixel's last group (phase ``G - 1`` begins)
   * - 1
     - lane: XOR, four 12-bit population counts, range mask
   * - 2
     - lane: sum of the four counts, or 63
   * - 3
     - group A: best and index of each four lanes, minima inside each four
   * - 4
     - group B: best and index over the fours, prefix and suffix minima over
       all lanes
   * - 5
     - group C: costs beside the group winner, best outside its neighbours,
       best over lanes 1 to ``LANES - 1``, first and last cost, rank
   * - 6
     - running merge (the one-cycle loop)
   * - 7
     - refinement terms ``|N|``, sign of ``N``, ``D``, end flag, ``(16 - u)
       second`` and ``16 best``
   * - 8
     - quarter-pixel step (``8 |N|`` against ``D`` and ``3 D``), uniqueness
       compare
   * - 9
     - map word or ``0xFC00``, valid bit
   * - 10, 11
     - spare, for balancing and clone pipelining
   * - 12
     - result bus register (``res_push``, ``res_data`` and tags)
   * - 13
     - port register in the output unit, ``m_axis_disp_tvalid`` high

The group stage takes three edges instead of the plan's two, and the
popcount is split into four 12-bit quarters instead of two halves. Both
changes balance the stages for 941 ps, and they move the merge to edge 6.
Every stage after the merge runs once per slot, but it is pipelined every
cycle so that the latency does not depend on the slot phase.

A pixel beat accepted at edge ``A`` is in the beat register after
``A + 1``, and its slot starts at ``A + 2``. At 32 lanes the census words of
a slot reach the window in the next slot, so the left word whose last group
is presented at edge 0 belongs to the left centre ``K = 68`` columns behind
the accepted right pixel, and edge 0 is ``A + 5``, the last phase of the
beat's slot. At the ports the map word of column ``x`` is therefore in the
port register ``P = 18`` cycles after the edge that accepted the beat of
column ``x + 68`` of the same input line. At 16 lanes the same reasoning
gives ``K = 67`` and ``P = 22``. The interface specification gives the rule
that the testbench measures.

Histogram
---------

The histogram (``dismon_histogram``) counts the valid map words of each
map line in one of two SRAM banks and, when the line ends, scans that bank
for the two percentiles. The banks swap at the word with ``res_last``. The
bank that was open is then closed and scanned, and the other bank, which
its own last scan left at zero, takes the next line's words.

A valid word increments its bin by read, add and write. With the word on
the result bus in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t``
     - word on the result bus, read of word ``bin / 2`` requested
   * - ``t + 1``
     - the open bank reads the word
   * - ``t + 2``
     - the count of the bin's half is incremented in a register
   * - ``t + 3``
     - the bank writes the word back

The next word's read lands in cycle ``t' + 1``. When the two pushes are at
least 3 cycles apart this is cycle ``t + 4`` or later, after the write, so
a bin hit twice in a row reads its new count and needs no forwarding path.
Two pushes 2 cycles apart would request the read and the write-back for the
same cycle, and the write-back would be lost. Map words come at most one a
slot, so ``G >= 4`` keeps them at least 4 cycles apart. The last word of a
line is written back in cycle ``t + 3``, well before the scan's first read.

The scan of the closed bank runs on its own, counted from the cycle of the
line's last word (cycle 0). ``N`` is the number of bank words that held a
count.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1 to 10
     - ranks ``floor(V * p / 1024)`` for ``p_near`` and ``p_far``
   * - 11 to 266 + ``N``
     - one read per cycle, words 0 to 255 in order. A word that held a count
       is written back to zero in the cycle after its data appears, and the
       next read waits one cycle for it.
   * - up to 272 + ``N``
     - running sums and percentile search, five stages behind the reads
   * - 273 + ``N``
     - ``line_done`` with ``line_empty``, ``line_near``, ``line_far`` and
       ``line_count``

The 273 cycles are 10 for the ranks, 256 reads and 7 stages from the last
read to ``line_done``. The writes of words 254 and 255 come after the last
read, so ``N`` is an upper bound on the added cycles. Each word with a
count holds at least one valid word of the line, so ``N`` is at most
``min(W, 256)``. The scan must end before the next map line's last word
swaps the banks again, and a map line of ``W`` words lasts at least
``W * G`` cycles:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``W``
     - Scan, at most (cycles)
     - Next map line, at least (cycles)
   * - 16
     - 128
     - 401
     - 1024
   * - 16
     - 256 and more
     - 529
     - 2048
   * - 32
     - 128
     - 401
     - 512
   * - 32
     - 256 and more
     - 529
     - 1024

For widths between these, ``273 + W`` stays below ``4 * W``, the
shortest line at 32 lanes, for every ``W >= 128``, so the scan ends in time
at both lane counts with a wide margin.

The ranks are formed by shift and add. ``V`` is the line's valid count,
``p`` is shifted out from its most significant bit, and each step doubles
a 21-bit product and adds ``V`` when the bit is 1. With ``V <= 1920`` and
``p <= 1023`` the product fits in 21 bits, and its bits [20:10] are the
rank. Each bank word gives two running sums, through its even bin and
through both bins, and each percentile takes the first bin whose sum is
greater than its rank. The disparity is that bin minus 256. Because
``p <= 1023``, a rank is at most ``V - 1`` and both percentiles are always
found when ``V > 0``.

An empty line (``V = 0``) has rank 0 and no sum above it. The scan still
runs over all 256 words, so ``line_done`` comes at cycle 273 as for any
line, with ``line_empty`` set and both percentiles 0.

After reset both banks are cleared in parallel, one word of each per
cycle, so the clear takes 256 cycles. ``ready`` rises after the last
word, and ``s_axis_tready`` stays low until then.

The histogram clock gate is enabled from ``clock_en``, a flop on the free
clock that is forced to 1 during reset. It stays on while ``hist_wake``
shows a pixel in the winner pipeline (so a map word can arrive), during
the clear, an increment, a scan or any bank access, and for the cycle of
``line_done``. A term that is true in one cycle lets the
gate pass the edge at the end of the next cycle, so each term leads the
work that needs the clock by one cycle. For the same reason
``hist_wake`` must be high in the cycle before every ``res_push``. Once
the pipeline is empty and the last scan has ended, the gate is off.

A line end during a scan occurs only in an illegal stream. The histogram
then ends the old scan at once with a ``line_done``, so that every map
line still gets one line report. In release 1.1 it also notes that the old
bank keeps counts, and clears both banks after the next frame report (see
Release 1.1).

Monitor and reports
-------------------

The monitor (``dismon_monitor``) counts the valid words with negative
disparity in the edge zones of each map line as they pass on the result
bus. When the histogram gives ``line_done``, it tests the percentiles
against the limits, writes the line report and adds the line to the
frame's totals. After a frame has closed and all its line reports have
been written, it writes the frame report.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last word of a map line on the result bus
     - 0
   * - ``line_done``
     - 273 + ``N`` at most
   * - line report pushed (``rpt_push``)
     - ``line_done`` + 2
   * - frame report pushed, frame closed before its last line report
     - one cycle after that line report
   * - frame report pushed, otherwise
     - ``frame_close`` + 2

``frame_pending`` is set in the cycle after ``frame_close`` and cleared
with the frame report's push, which also pulses ``frame_report_done``.
The monitor keeps the totals of one closed frame only, so the input unit
holds any beat that would close a frame while ``frame_pending`` is high.
This matters only when a frame closes soon after the one before, such as
a configuration packet right after a start of frame while the previous
frame's last line is still being scanned.

Reports are never lost, because every report has an entry in the report
output before the work that makes it starts. The output counts the
committed entries, which are the words it holds plus the reservations not
yet pushed. The input unit reserves one entry with the first beat of every
input line that makes a map line (for its line report) and one with every
frame-closing beat (for the frame report), and acts on such a beat only
while ``rpt_room`` shows a committed count below ``RPT_DEPTH``. A push
turns a reservation into a held word and leaves the count alone, so only a
reservation or a transfer on ``m_axis_rpt`` moves it. ``rpt_room`` is
registered from the next count, so a reservation is counted in the cycle
after ``rpt_reserve``, two cycles after the beat that made it.
``s_axis_tready`` looks at ``rpt_room`` only between the lines of an open
frame, and sees a reservation that late, so the input can take one beat
that needs an entry while none is free, and the beat register holds it. ``rpt_push`` is never refused and the
monitor needs no stall. When the consumer holds ``m_axis_rpt_tready`` low,
the count reaches ``RPT_DEPTH`` after four entries, and the next beat that
needs an entry waits, in the beat register or on ``s_axis``, with
``s_axis_tready`` low, instead.

Configuration sets
------------------

The configuration unit (``dismon_config``) keeps three sets of the packet
fields:

.. list-table::
   :header-rows: 1

   * - Set
     - Loaded from
     - When
   * - pending
     - packet bits [54:0]
     - a complete packet (``cfg_load``)
   * - next
     - pending
     - every accepted start of frame
   * - active
     - pending
     - at the start of frame, when no frame report is outstanding
   * - active
     - next
     - otherwise, in the cycle after the frame report that leaves none
       outstanding

A frame report is outstanding from ``frame_close`` to
``frame_report_done``. A start of frame that closes the open frame counts
that frame as outstanding in the same cycle, so the new frame's set waits
for the closed frame's report. Reset puts pending and active at the reset
values of the interface specification. The active set drives ``u`` in the
winner, the percentile points in the histogram (taken at each line end)
and the edge-zone width and limits in the monitor.

The swap falls between the two frames' results. The new frame has no map
line before its seventh input line, so its first map word needs at least
``6 * 128`` slots for the first six lines plus 63 slots through the left
delay line, 831 slots in all. At the start of frame the old frame's last
map line still has at most 63 pixels in the delay line, and with the lanes
and the winner it has left the pipeline after at most about 70 slots. Its
scan then takes at most 529 cycles, and the line report and frame report
follow 2 and 3 cycles later:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Old frame's report, at most (cycles)
     - New frame's first map word, at least (cycles)
   * - 16
     - 70 * 8 + 532 = 1092
     - 831 * 8 = 6648
   * - 32
     - 70 * 4 + 532 = 812
     - 831 * 4 = 3324

Input stalls lengthen slots on both sides alike. The old frame's reports
have their entries reserved (see Monitor and reports), so the frame report
is pushed on time even while ``m_axis_rpt`` is stalled, and the swap never
waits for the consumer.

Output
------

The output unit (``dismon_output``) has the same structure for both
streams, a port register with a FIFO behind it. The disparity side holds
``DISP_DEPTH`` words, the port register and ``DISP_DEPTH - 1`` FIFO
entries. The sequencer starts with ``DISP_DEPTH`` credits. A slot that
runs a map word through the lanes takes one, and ``disp_pop`` returns it
after the word has left the port. Words in the output plus words in flight
never exceed ``DISP_DEPTH``, so ``res_push`` is never refused and the
post-lane pipeline never stalls.

A word pushed while the FIFO is empty and the port register is empty or
transferring goes straight into the port register. With
``m_axis_disp_tready`` high every word therefore takes this bypass, and a
word on the result bus after edge 12 is on the port with
``m_axis_disp_tvalid`` at edge 13. After a stall the FIFO drains at one
word a cycle while words come one a slot, so it is empty within a few
cycles of ``tready`` rising, and from then on the latency is 13 again.

The credit count follows from how long a word holds its credit. The last
candidate group of a slot reaches the lanes at the end of the slot, about
``G`` cycles after the slot start. Thirteen cycles later the word is in the
port register, and with ``tready`` high it leaves at the next edge. A slot
every ``G`` cycles needs as many credits as slots start while one credit is
held:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``G``
     - Credit held (cycles)
     - Credits needed
     - ``DISP_DEPTH``
   * - 16
     - 8
     - 23
     - 3
     - 4
   * - 32
     - 4
     - 22
     - 6
     - 6

The slot starts two cycles after its beat is accepted, edge 0 is seven
cycles later at 16 lanes, and the word leaves the port at edge 14. The
registered ``disp_pop`` returns the credit one cycle after that, so a credit
is held for ``G + 15`` cycles (23 at 16 lanes), and three credits cover 24.
At 32 lanes the census words reach the window a slot later, so the credit
is held 22 cycles and six credits are needed. ``dismon`` sets
``DISP_DEPTH = 1 + ceil(18 / G)`` (4 at 16 lanes, 6 at 32), one more than
the plan's review asked at 32 lanes, and a 32-lane simulation reached
265.6 Mpixel/s with it.

The report side holds ``RPT_DEPTH = 4`` words in the same way, with the
same bypass, and its reservations are described under Monitor and reports.
Every port output comes straight from a flop.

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

The kit's models drive X on their read data unless the cycle before was a
read, and OR each write into the old word. The wrappers therefore simulate
with the project's own model of each macro (``models/``), whose writes
replace the word and whose read data is X in every cycle that does not
follow a read. The RTL uses read data only in the cycle right after the
read.

Line SRAMs
----------

A line SRAM word holds the same 8 columns of two lines. Column ``c`` is in
word ``c / 8`` (``c[10:3]``), in byte ``p = c mod 8`` of each half, so a
1920-pixel line fills 240 of the 256 words. While input line ``n`` streams
in, the three SRAMs of a front end hold the six lines before it, and each
word that is completed is written back with its lines moved down by one:

.. list-table::
   :header-rows: 1

   * - Instance
     - Read, bits [127:64]
     - Read, bits [63:0]
     - Written, bits [127:64]
     - Written, bits [63:0]
   * - ``lines01``
     - ``n - 1``
     - ``n - 2``
     - ``n``
     - ``n - 1``
   * - ``lines23``
     - ``n - 3``
     - ``n - 4``
     - ``n - 2``
     - ``n - 3``
   * - ``lines45``
     - ``n - 5``
     - ``n - 6``
     - ``n - 4``
     - ``n - 5``

Line ``n - 6`` is dropped. Pixel ``p`` of a half sits at bits
``[8p + 7 : 8p]`` of that half. Line ``n`` is gathered in a 64-bit line
word in flops and written at the slot of column ``c mod 8 = 7``.

A line whose width is not a multiple of 8 ends in a partly filled word,
and no slot at position 7 comes for it. That word is written at the slot
of the line's last pixel (``tlast``) instead. Its bytes past the last
column hold leftovers, which are never read, because every line of a
frame has the same width and the window takes only columns of the line.

The line SRAMs need no clearing, neither after reset nor at a start of
frame. Every line writes every word from 0 to ``(W - 1) / 8``, so after
the first six lines of a frame the three SRAMs hold only rows of that
frame. Rows of an earlier frame, or X after reset, reach only the census
words of input lines 0 to 5, and those lines make no map line.

Histogram banks
---------------

Bins are indexed by ``disp + 256``, which is ``disp`` with its sign bit
inverted. Word ``b / 2`` of a bank holds bin ``b`` (even) in bits [15:0]
and bin ``b + 1`` in bits [31:16]. A bin counts at most 1920 words, so 16
bits are ample. The increment, the scan and the clear after reset are
described under Histogram.

Clocks, resets and clock gating
===============================

``clk`` is the only clock. There is no divided or asynchronous clock and
no clock-domain crossing.

``rst_n`` is synchronous and active low, registered next to its pin and
distributed through replicated registers. The minimum reset length is 16
cycles. Only control flops are reset; data flops are not, and every path
that they feed is qualified by a valid bit that is reset.

The pin register drives ten reset copies, one for each unit, so the reset
reaches every unit two edges after ``rst_n`` is sampled low. The output
unit's port registers also take ``rst_n`` through one gate, so that both
output ``tvalid`` flops are low from the first cycle of reset. Reset clears
the input's frame, line, packet and beat state, the sequencer's slot timer,
credits, pad counter and gate enables, the configuration sets (to their
reset values), the histogram's scan and increment state, the monitor's
counts, frame number and pending frame, and both output FIFOs. The census,
lane, group and winner pipelines are cleared or flushed: their gates are
forced on during reset and no slot starts, so invalid tags shift through
the stages that have no reset of their own (the winner's tag delay, the
window's phase registers). The histogram then clears both
banks in 256 cycles, and ``s_axis_tready`` first rises after the 258th edge
following the edge that samples ``rst_n`` high. The minimum length of 16
cycles covers the two edges of the reset copies and the 13 edges of the
winner pipeline, whose gate is forced on during reset, so no word in flight
survives a reset.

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

Clock tree
----------

One tree runs from ``clk``. The four root gates and their enable flops are
held in an 8 x 2.16 um region at the clock pin, so the root buffer drives
the gates and the free-clock registers, and each gate drives a tree of its
own units. The tree is built from BUFx4, BUFx8 and BUFx12 buffers with a
BUFx12 root, its wires estimated on M5 while it is built.

The eight SRAM clock pins are taken off while the tree is built, because the
tree builder would give them a tree of their own, clocked well ahead of the
registers. Afterwards each SRAM gets a BUFx4 of its own at the foot of its
channel, fed from the level of its own gated branch whose arrival comes
nearest to the registers' mean arrival. Port budgets count from the mean
arrival at the registers (see the interface specification), so the
registers next to the ports must lie close to that mean.

Measured on the routed and extracted block (run r06, the project's clock
report, arrival midway between early and late):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Insertion min / mean / max (ps)
     - Spread (ps)
     - Port registers, worst offset from the mean (ps)
   * - SS
     - 12,651
     - 271.9 / 289.6 / 313.9
     - 41.9
     - 127 registers, -17.7
   * - FF
     - 12,651
     - 157.6 / 165.7 / 183.8
     - 26.3
     - 127 registers, -7.9

The port registers lie within the 30 ps of the mean that the port budgets
allow at both corners. Each SRAM's buffer is fed from the first buffer below
its root gate or from a level further down, never from the gate's own
output: in run r05 a wire from there to three SRAM channels loaded the whole
front-end branch and spread the arrivals over 118 ps.

Floorplan
=========

The outline is sized from the synthesized netlist. The core holds the
standard-cell area with 12% added for scan and repair, plus the eight
macros, at the starting utilization of 54%, with an aspect ratio of 1.6.
It is rounded up to whole rows and sites and sits 1.08 um inside the die.
At 32 lanes this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 221.02 x 139.32 um
   * - core
     - 218.86 x 137.16 um
   * - standard-cell area at synthesis
     - 6,105 um2
   * - macro area
     - 9,129 um2
   * - utilization after placement
     - 56% (run r03)
   * - utilization routed
     - 57% (run r03)

The core has one row more than the area asks for, so that the macro row
sits flush with the core's north edge on whole rows.

The macros form one row along the north core edge, flush with it, so that
no row above a macro is too short for a tap. From the west come the left
eye's three line SRAMs and then the right eye's three, each in R0 with its
pins on the west side facing its own channel of 8 um, and the two histogram
SRAMs sit at the east end, also with an 8 um channel west of each. The
channels hold no rows, and a 1.35 um halo below the row keeps cells off the
macros' south edges. Row pieces shorter than 14 um are dropped because
they could not carry a tap. Taps stand every 25 um, within the kit's 30 um.

The logic fills the band south of the macro row and the area east of the
line SRAMs, in data-flow order from west to east. Placement regions hold
each unit near its data during global placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place
   * - input
     - input, configuration
     - west edge, beside the ``s_axis`` pins
   * - left, right
     - the two census front ends
     - strips directly below their own three SRAMs
   * - lanes
     - 32 lanes, west to east in the order 0, 31, 1, 30 ... 15, 16
     - a band across the south band's whole width, halfway up
   * - histogram
     - histogram
     - strip below its SRAMs and the gap west of them
   * - output
     - output, monitor
     - east edge, beside the ``m_axis`` pins
   * - root gates
     - the four root clock gates and their enable flops
     - 8 x 2.16 um at the clock pin

The lane order folds the ring so that lane ``j`` and its neighbour
``j + 1`` (and lane 31 and lane 0) are at most two lane pitches apart, and
only two ring links cross any vertical cut of the array. The lane band is
5.4 um a lane wide and about 14 um high, with the window's ring words above
and below it, so that the 50-bit words enter their lanes over the band's
long edges on the vertical layers. In runs r03 and r04 the lanes stood in a
narrow array of 56 x 35 um with the ring words on both sides, and the words
crowded through its two short edges on the horizontal layers, where global
routing left 164 edges over their adjusted capacity (see the run record of
r05). The window and the group stage have no region. The ring words settle
above and below the lane band and the group stage and winner in the gap
east of the line SRAMs. The regions only shape global placement and are
removed before repair, so that repair and hold buffers are placed beside
their loads.

Pins: ``s_axis_*`` on the west edge and both ``m_axis_*`` streams on the
east edge, all below the macro row on M4. ``clk``, ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out`` sit within 12 um of the middle of the south
edge on M5.

Signals route on M2 to M7 (M1 holds only the cells' pins and rails). M8 and
M9 carry only power. The kit has no antenna rules in its technology or cell
LEFs, so the flow runs no antenna repair and there is nothing to check.

After detailed routing an ECO stage judges timing on the routed extraction
at SS and FF. Where a path misses, it repairs setup and hold with buffers
and sizing, legalises only the new and resized cells, removes the wires of
every net whose cells changed and routes those nets again. Where every path
meets its target, the routed database passes to the fill stage unchanged.
The targets are 0 ps of setup and hold slack unless a run sets others.

The ECO stage times the ports as an SoC reads the hand-off views, which is
stricter than the constraints at the inputs. The views' arcs are read at pin
transitions up to 40 ps, and their budgets count from the ``clk`` pin at an
ideal edge. A 40 ps edge at ``clk`` delays the tree by up to 11.5 ps, which
the budgets do not move by, so the ECO drops the inputs' driving cell, sets
40 ps at every input and moves every input's earliest arrival back by that
delay. In run r05 the driving cell had hidden this, and the views missed the
scan inputs' hold by 1.0 ps. In run r06 the ECO stage added 24 hold buffers
and resized 10 cells on the paths from the scan inputs to their first
flops, and routed 56 nets again.

Timing repair after the tree and after global routing aims at 10 ps of setup
and 4 ps of hold slack beyond the constraints. The hold margin covers the
gap between the routed estimate and the extracted figure, which was 2.2 ps
at FF in run r04 (9.8 ps at global route, 7.6 ps at sign-off), and the ECO
stage repairs whatever the extracted layout still misses.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54 (row pitch)
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 21.6
   * - M9
     - vertical straps, the block's supply pins
     - 1.6
     - 21.6

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those
between M8 and M9 0.114 um, because the grid generator's default arrays break
the kit's via spacing rules there. Each SRAM has its own M5 straps (0.12 um
on a 2.7 um pitch) over its M4 supply pins, joined to the core grid's M6.
The static drop limit is 3% per rail with 2.5 mW in each line SRAM and
1 mW in each histogram SRAM. The block is a leaf of the SoC, so the
integrator must keep the drop above it within the SoC's own share.

Scan
====

Full scan, muxed D, with 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]`` enabled by ``scan_en``. The scan ports stand in the RTL
with the outputs tied low and are rewired by the flow.

The flow swaps every flop for its scan twin (SDFH, whose only output is
inverted, so every stage of a chain inverts) and ties the test enable of
every clock gate to ``scan_en``, so that all registers shift. After a first
global placement it stitches by location: the flops are grouped by clock
domain (the root gate that their clock passes, or the free clock), the
domains taken in order of their mean x, and inside a domain in 10 um
columns that run up and down in turn. The list is cut into 16 chains of
nearly equal length. Where a chain passes from one domain to the next, a
lockup latch (DLLx1, open while its clock is low, on the clock of the flop
before it) stands between the two flops. ``scan_en`` gets a buffer tree
from the placement's repair.

Once the clock tree is built, each stretch of a chain between lockup latches
is stitched again, one clock leaf at a time. The leaves, and the flops of a
leaf, are each taken in the order of a walk to the nearest one not yet
taken, and each lockup latch moves to the clock leaf and the place of the
flop before it. A hop between two flops has no logic, so every hop between
two leaves needs hold buffers where the capturing leaf is the later one.
Stitched by location alone, most hops crossed leaves, and in run r04 they
took 2,008 of the 3,309 hold buffers. The chains keep their members and
lengths.

RTL freeze
==========

The RTL is frozen from the commit that adds this section, with the outline
of run r03:

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
   * - die
     - 221.02 x 139.32 (1.59:1)
   * - core
     - 218.86 x 137.16

The core was sized for a starting utilization of 54% (see Floorplan). After
the freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message, and a change that moves the outline
needs the same.

Release 1.1
===========

Release 1.1 changes the frozen RTL by a patch that the build applies to a
copy (``eco/recovery/rtl.patch``), and the routed 1.0 layout by a scripted
ECO (``eco/recovery/functional_eco.tcl``). The change makes the block recover
at the next start of frame after every stream that breaks the interface
rules, and leaves every legal stream as it was, cycle for cycle. Its review
is in the design review results, findings E1 to E7.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Signal
     - Rule
     - Unit
   * - ``pixel_last``
     - ``beat_last`` or ``this_column == 2047``. It replaces ``beat_last``
       at ``right_last``, at the frame width's capture and at the
       sequencer's pad count, so the 2048th pixel ends its line as
       ``tlast`` does. The column count keeps ``beat_last``, since it wraps
       to 0 after column 2047 either way
     - input unit, sequencer
   * - ``line_continues``
     - ``line_open`` and not a closing beat held in the beat register. The
       sequencer takes it in place of ``line_open``, so a frame-closing beat
       that waits for the previous frame's report lets the pad slots push
       that frame's last words out
     - input unit, sequencer
   * - ``counts_left``
     - set on the histogram's clock by a line end during a scan, cleared
       when ``clear_request`` is seen
     - histogram
   * - ``clear_request``
     - on the free clock, set by ``frame_report_done`` while
       ``counts_left`` is 1 and held until ``clearing`` is 1. It starts
       the reset-time clear again (both banks, 256 words) and keeps the
       histogram clock gate on until then
     - histogram
   * - ``bump_read``, ``scan_read``
     - not issued while ``clearing`` is 1, so no count or scan takes the
       data of a clear's write cycle
     - histogram

The clear's address counter is back at 0 after every clear, and ``ready``
stays 1, so a clear after reset is the only one that holds the input. The
clear has the highest priority at the bank ports, and a count or scan that
meets it loses its data, which only a frame that breaks the rules again
can bring about (interface specification, A scan cut short). A legal
stream never sets ``counts_left``, because it never ends a map line during
a scan (Histogram), and never holds a closing beat with a line open,
because its lines end with ``tlast``.


Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 is release 1.1's function laid out again for a clock of 833 ps
(1.2 GHz), as a second macro with the outline, pins and pin order of
release 1.0. Everything but the period stays as in release 1.0 in absolute
time: the port budgets of 375, 425 and 515 ps, 28 ps of setup and 8 ps of
hold uncertainty, 5% OCV, shift at 100 MHz and the 13 cycles of latency. At
1.2 GHz and 32 lanes the block carries 300 Mpixel/s. The grade's changes
live in ``grade1200/`` and are applied by the build to a copy of release
1.1, as the ECO's are.

Timing plan
-----------

The period loses 108 ps, and so does every port path, because the budgets
are absolute. The table takes the worst setup slack at SS of every endpoint group
(registers of one name) from the sign-off of release 1.0 (run r06) and of
release 1.1 (run r07) less 108 ps. That is what the group would have
at 833 ps if nothing changed. The table holds every group under 128 ps in
either run, so under +20 ps at 833 ps, and the grade's own sign-off figure
(run r09). The root clock gates' own enables had +454.7 ps in r06 and have
+303.6 ps in r09.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Endpoint group
     - Stage
     - r06 (ps)
     - r07 (ps)
     - at 833 ps
     - r09 (ps)
   * - ``sequencer.clockgate``
     - input unit ``line_index`` through ``line_continues`` to a sequencer gate enable
     - +132.8
     - +57.1
     - -50.9
     - +102.4
   * - ``group.prefix_b[*][*]``
     - group B prefix minima
     - +59.9
     - +59.9
     - -48.1
     - +43.8
   * - ``group.suffix_b[*][*]``
     - group B suffix minima
     - +62.5
     - +62.5
     - -45.5
     - +37.2
   * - ``sequencer.slot_cycle``
     - slot timer, from ``line_continues``
     - +151.1
     - +75.4
     - -32.6
     - +231.5
   * - ``sequencer.credits[*]``
     - disparity credits, from ``line_continues``
     - +154.8
     - +79.1
     - -28.9
     - +110.1
   * - ``output_unit.rpt_count[*]``
     - report FIFO count, from ``m_axis_rpt_tready`` (515 ps budget)
     - +81.3
     - +79.9
     - -28.1
     - +24.5
   * - ``output_unit.rpt_committed[*]``
     - report FIFO reservations, from ``m_axis_rpt_tready``
     - +96.4
     - +95.1
     - -12.9
     - +43.4
   * - ``group.index_b[*]``
     - group B index
     - +95.9
     - +95.9
     - -12.1
     - +42.6
   * - ``output_unit.rpt_room``
     - report room flag, from ``m_axis_rpt_tready``
     - +104.0
     - +102.7
     - -5.3
     - +36.0
   * - ``sequencer.tick[*]``
     - slot phase, from ``line_continues``
     - +182.7
     - +107.0
     - -1.0
     - +143.5
   * - ``sequencer.winner_enable``
     - winner root gate enable flop, from ``line_continues``
     - +185.5
     - +109.8
     - +1.8
     - +154.0
   * - ``group.best_b[*]``
     - group B best
     - +110.4
     - +110.4
     - +2.4
     - +46.7
   * - ``sequencer.window_enable``
     - window root gate enable flop
     - +187.0
     - +111.3
     - +3.3
     - +160.7
   * - ``sequencer.front_enable``
     - front-end root gate enable flop
     - +187.1
     - +111.4
     - +3.4
     - +161.1
   * - ``input_unit.trail[*]``
     - input unit line state
     - +175.5
     - +112.0
     - +4.0
     - +115.5
   * - ``sequencer.hold[*]``
     - pad hold count
     - +189.1
     - +113.4
     - +5.4
     - +125.7
   * - ``histogram.pair_sum[*]``
     - histogram pair sum
     - +117.5
     - +117.5
     - +9.5
     - +110.7
   * - ``histogram.near_product[*]``
     - near percentile product
     - +123.5
     - +123.5
     - +15.5
     - +84.5
   * - ``sequencer.hist_wake``
     - histogram wake
     - +199.4
     - +123.7
     - +15.7
     - +187.5
   * - ``group.best_a[*][*]``
     - group A best, from the lane costs
     - +124.7
     - +124.7
     - +16.7
     - +46.6
   * - ``group.index_a[*][*]``
     - group A index
     - +124.8
     - +124.9
     - +16.8
     - +47.3
   * - ``histogram.far_product[*]``
     - far percentile product
     - +125.5
     - +125.5
     - +17.5
     - +98.1

Nine groups fall short, by up to 51 ps, in three stages: the input unit's
``line_continues`` (release 1.1) into the sequencer, group B, and the report
FIFO behind ``m_axis_rpt_tready``. In release 1.0 only 3.5% of the cells
are SLVT, so the threshold voltage is the first means: an SLVT gate is
about 18% faster than its LVT twin at SS (the median delay ratio over the
kit's cells is 0.82). Synthesis is run at 833 ps so that the deep paths are
restructured before placement, and the flow's repair then swaps and sizes
on the placed paths. Each stage also has an RTL fallback that keeps the
ports' cycle behaviour, should a placed report show that it cannot close
by physical means:

- ``line_continues`` runs from ``line_index`` through the saturating
  line-count compare, ``needs_room`` and ``held``. The line-count term can be
  dropped, because a closing beat always needs a report entry.
- Group B can be split over two edges, with one of the two spare edges after
  the merge (edges 10 and 11) dropped. The merge then moves to edge 7 and the
  latency stays at 13 cycles.
- The report FIFO's count, reservations and room can be computed for
  ``m_axis_rpt_tready`` low and high from registered state and selected by
  the port.

Each such change is reviewed before it is written and goes in as a patch in
the grade's folder. None was needed: run r09 met every group at sign-off,
the worst at +24.5 ps, with 8.5% SLVT cells.

The broadcast drivers (``window.left_hold``, ``window.last_phase``,
``left_front.census``) are already copied in the RTL and had at least 282 ps
of slack in run r06, so they keep more than 170 ps at 833 ps. Useful clock skew is not planned,
because the tree builder ignores set latencies and the short stages start
and end in the same branches.

The costs, estimated from run r06 at SS:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - leakage
     - An SLVT gate leaks about 6.4 times its LVT twin at SS (a NAND2x1's
       mean leakage at SS and 100 C, 46 against 7 nW). Combinational leakage was 0.48 mW with
       1,393 SLVT cells. At the limit of 35% SLVT it would be about 1.4 mW,
       and the idle standard-cell power about 2.5 mW against a busy power of
       about 28 mW at 1.2 GHz, 9% against the 15% limit.
   * - hold
     - Hold does not depend on the period. SLVT swaps go onto long paths,
       and the short paths that hold repair buffers (scan links, shift
       registers, SRAM inputs) keep their cells, so the estimate is about the 1,300
       hold buffers of release 1.0.
   * - area
     - Sizing and SLVT swaps add a few percent of cell area. Cell area was
       7,620 um2 in a core of 30,019 um2 with 9,129 um2 of SRAMs, so the
       utilization stays under 60%.
   * - IR drop
     - The SRAMs' power rises to 2.83 and 1.13 mW, and the cells' switching
       power by 13%. Release 1.0 dropped 1.39% on VDD, so about 1.6% is
       expected against the 3% limit.
   * - shift
     - Shift runs at 100 MHz as before, through the same lockup latches, and
       its hold at FF is the same as the functional hold.

Runs r09 and r10 measured these costs. With the workload timed at 833 ps
the standard cells take 28.39 mW busy and 1.94 mW idle at SS (6.8%), the
static drop is 1.57% on VDD, and the cell area 7,902 um2 at a final
utilization of 56.9%, all as estimated. Hold took 1,994 buffers, not
about 1,300. The faster register tree now clocks the registers that feed
the SRAMs as early as the SRAMs themselves at FF, and 878 of the buffers
sit on the SRAMs' write and address inputs (run record r10 gives the cause
and the ways to remove them).

Flow margins against the sign-off
---------------------------------

The flow's extraction and the sign-off's are different engines on the same
rules file (run record r08), and on the layout of run r07 the flow's gives 9% more
capacitance (67.7 against 62.1 pF over all nets). The worst 25
setup endpoints at SS and the worst 25 hold endpoints at FF of run r07 were
timed in one-corner sessions on both extractions and both sets of libraries
(run record r08). With the
sign-off's extraction every slack equals the sign-off's to 0.1 ps, so
libraries, derates, clock reconvergence (24.3 ps on the worst path) and the
constraints agree. The whole gap is the extraction, plus 4.5 ps from the
flow's sessions that hold both corners:

.. list-table::
   :header-rows: 1

   * - Path (r07)
     - Sign-off
     - Flow extraction, one corner
     - Flow, both corners
   * - setup, ``line_index`` to the sequencer gate
     - +57.1
     - +44.5
     - +40.0
   * - setup, group B (``prefix_b[21][0]``)
     - +59.9
     - +53.3
     - +51.8
   * - hold, scan link ``delay_tag[60]`` to ``delay_tag[61]``
     - +8.4
     - +8.7
     - +8.7

So the flow reads setup 6 to 17 ps worse than the sign-off (6.1 to 12.6
ps from the extraction, 1.5 to 4.5 ps more in the sessions with both
corners), and hold up to 0.7 ps better. The grade keeps a setup margin of 10 ps in the stages before
routing, where wires are estimated, and repairs to 0 ps on the routed
extraction, which leaves 6 ps or more at sign-off. The hold margin stays at
4 ps in every stage. Less the extraction's 0.7 ps that leaves 3.3 ps, under
the 4 to 6 ps by which a top's flat timing reads a block's hold worse, so
the grade's hold is judged at sign-off, where r09 has +7.6 ps at FF. The
comparison was made again on the grade's own layout (run r09).

Release 2.1, the grade's recovery release
=========================================

Release 2.1 is release 2.0 laid out again with its hold buffers removed at
their cause, its power recovered where timing has slack, and a pool of
spare cells for later metal-only ECOs. The function (RTL, bench and cases
of release 1.1), the period of 833 ps, every target of release 2.0, and
release 1.0's outline, ports, pins and pin order stay as they are. The one
new target is the workload's power at TT, which must not exceed release
2.0's: at most 79.6 mW against 79.64 mW in run r09. The changes live in
``grade1200_lp/`` and are applied by the build to a copy of the grade's
sources.

Plan
----

Release 2.0's layout has 1,994 hold buffers against 1,325 in release 1.1.
Of these, 878 sit on the paths into the SRAMs, and run r10 found two
causes for them. The faster register tree clocks the registers that launch
into the SRAMs (the front ends' ``line_word``, the histogram's port and bump
registers) as early as the SRAMs themselves at FF, while hold into a
fakeram pin needs 50 ps. On top of that, the clock-tree stage estimates each
SRAM's clock wire at 73 ps at FF, against 35 ps once it is routed, because
the estimate takes M5 for a wire that the router runs over the macro on
M7. Hold repair at that stage therefore sees each SRAM about 35 ps later
than it is, and sizes the chains for that.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 22 18

   * - Means
     - What it removes
     - Expected (from r10)
     - Risk
     - Judged by
   * - Hold into the SRAMs is not repaired at the clock-tree stage but at
       global route, whose estimate follows the routes (37 ps for the same
       wire, against 35 extracted)
     - The chains sized for an SRAM clock 35 ps later than it is
     - About 550 of the 878 SRAM buffers go (328 needed on the final
       parasitics)
     - More buffers placed late, at the foot of the SRAM channels, where
       global route must still close
     - Hold buffers by class after the tree, global route and final; the
       estimate against the extraction at the SRAM clock pins
   * - Each SRAM's clock buffer is sized at global route, from BUFx4 up to
       BUFx16f, until the SRAM is clocked 25 ps ahead of the mean of its
       own launching registers at FF
     - The buffers that stay because the SRAM and its launching registers
       are clocked together
     - 64 buffers left at 20 ps ahead, 9 at 30 ps (for the SRAM class)
     - Read paths lose the lead on hold at FF (at least 138.7 ps in r10);
       setup into the SRAMs loses it at SS (at least 388.8 ps); the larger
       buffer loads the net that also feeds the front-end registers, which
       moves them and the port registers among them
     - The clock arrivals at every SRAM and its launching registers at SS
       and FF; the worst read-path hold at FF; port-register skew; the
       sign-off's hold and port budgets
   * - Power recovery on the routed database: logic cells move from SLVT to
       LVT and from LVT to RVT where the routed setup slack allows, as
       swaps of the same footprint, so that no wire changes
     - Leakage and some switching power of cells with slack
     - Leakage down by half at every corner; the SLVT share under 8.5%
     - Many paths end close to the margin, so the flow must keep 0 ps of
       setup on its own extraction (6 to 17 ps worse than the sign-off's)
       and 4 ps of hold; RVT cells are new to every check that reads
       Liberty or cell models
     - The sign-off's slack at SS and FF and its power at TT; SLVT share,
       leakage and busy and idle power at SS, TT and FF beside release 2.0's
   * - A pool of spare cells, placed before the clock tree and held against
       repair
     - Nothing; it lets a later ECO be metal-only
     - A few hundred cells, about 1% of the cell area, and a small share of
       leakage
     - Spare flops on the clock add load to the tree and must not stop it;
       the scan, gating and SLVT checks count cells that are not the
       design's
     - Count, area and leakage of the pool apart from the recovery
       figures; the own checks with the spares set apart by name and
       tie-off, and seen to fail on a spare wrongly counted

The lead of 25 ps lies between r10's two estimates, and stays far from the
read paths' hold, since a read path gains nothing from a later SRAM clock
and the data leaves the macro after its clock-to-output. Each SRAM is aimed
at its own launching registers at FF, where hold is judged, and no longer
at the mean of all registers at SS. Latency added at the SRAM clock pins
would work the other way (477 buffers at 10 ps later, r10's estimate).
Where the strongest buffer still leaves an SRAM short of the lead, the
rest is repaired at global route on the routed estimate. The clock-tree
stage still hangs each SRAM on the level of its gated tree nearest the
registers' mean at SS, as in release 2.0.

The recovery keeps the flow's margins (10 ps of setup before routing, 0 ps
after, 4 ps of hold, Flow margins against the sign-off). A swap to a
slower cell only adds delay, so hold can only gain. Clock cells, flops,
clock gates, held port buffers and the spare cells keep their cells.
Downsizing changes a cell's footprint in this kit, and so its wires; it
is judged after the swaps on what they leave.

The spare pool is sized from the one functional ECO so far, release 1.1's,
which took 21 cells, and not from a share of the area. A cluster holds
two NAND2, two NOR2, one each of AND2, OR2, XOR2 and AO22 (the mux), two
INVx2, one BUFx2, two SDFHx1 and the TIELO cell that ties all their inputs.
The lane band, which holds half the logic, gets eight clusters, and the
control (input unit and configuration) and the output (output unit and
monitor) get four each. That gives each region at least two ECOs of
release 1.1's size. The pool is 224 cells in 28.5 um2, 0.4% of the cell
area, and not the 1% first planned, because a larger pool would only take
rows from the lane band, whose density sets the route. Spare cells are named
``spare_REGION_N_KIND``, and the own checks set a cell apart only when its
name begins with ``spare_`` and every input but the clock is tied. An ECO
that takes a spare into use must rename it, or the scan and gating checks
fail on it. The spare flops are taken off the clock while the tree is
built, as the SRAMs are, and then join the leaf of the nearest design
flop whose clock is free or behind a root gate alone, where they add two
clock pins to a leaf that is there anyway. A leaf behind a synthesis
clock gate is passed over, because that gate's enable belongs to its own
registers and would be of no use to an ECO. Given
to the tree builder, on ``clk`` or on the gated clock of their neighbours,
they took 61 and 16 clock buffers of their own (0.42 and 0.22 mW at TT,
run r11). They carry no ``dont_touch``, so nothing stops the tree builder
or the timing repair, while the spare gates and ties are held by
``dont_touch`` against removal and resizing.

The planted faults are those of release 2.0 that apply, and one for each
serious finding of the review. Among them, the SRAMs clocked as in release
2.0 (each clock buffer back to BUFx4) over release 2.1's hold repair must
fail hold at FF.

Corrections from the review and run r11
---------------------------------------

The review of the plan (design review results, Review of release 2.1)
and the runs of r11 corrected the plan in five places.

* The SRAM clock buffer's size buys 11 to 17 ps at FF (measured in the
  review), not the 25 ps lead, because about 35 ps of an SRAM's clock
  there is the wire over the macro. Six of the eight SRAMs stay 12.6 to
  17.3 ps ahead of their launching registers at BUFx16f (run r11, at
  global route). Most of the SRAM hold buffers go
  because the SRAM paths are repaired at global route instead of at the
  clock-tree stage (878 to 279). Every SRAM already hangs on the first
  buffer below its root gate, so no level of the tree is left that would
  clock it earlier.
* Power recovery holds setup at a guard of 5 ps on the flow's extraction,
  not at 0 ps. After the swaps the sign-off reads setup 1 to 4 ps worse
  than the flow (run r11: +4.8 ps in the flow, +1.1 ps at sign-off), the
  reverse of the gap before routing (Flow margins
  against the sign-off). Hold is held at the lower of the flow's 4 ps
  margin and the stage's start. A swap can cost hold, since an RVT input
  pin is 2 to 5% lighter than an LVT one and speeds up its driver.
* The cells on the SRAMs' read paths keep their threshold voltage. Their
  setup margin rests on the SRAMs' typical-only views, and recovery had
  taken the worst read path at SS from +157.7 to +40.6 ps. The project's
  check ``check-sram-derate`` holds setup at SS through the SRAMs with
  their delays 1.5 times late, the upper end of the kit's TT-to-SS delay
  ratio for a BUFx4 over its load table (1.29 to 1.50).
* The tree of release 2.1 is about 40 ps later than release 2.0's at SS,
  with a path depth of 7 to 9 against 5 to 7. The tree builder's result
  changes with small changes of the placement: release 2.0's clock-tree
  script on release 2.1's placement gave the same deeper tree. No target
  depends on it, and the budgets from the ``clk`` pin in ``handoff-2.1``
  move with it (Integration notes, Release 2.1).
* The recovery saves little at TT, where the goal on the workload's
  power is judged. Standard-cell leakage there is about 0.13 mW, so the
  goal is met by the clock tree and switching power, and the spare flops
  must not take clock branches of their own.

Release 2.2, new configuration defaults
=======================================

Release 2.2 changes the power-on defaults of ``u``, ``E`` and the
divergence limit (interface specification, Configuration packet) by a
metal-only ECO on the final layout of release 2.1 (commit c86abf7, runs r11
and r12). After the first complete configuration packet the block behaves
as release 2.1 cycle for cycle.

In the RTL the change is the ``DEFAULTS`` constant of the configuration
unit (``grade1200_eco/rtl.patch``), which resets the pending and active
sets. The next set has no reset. Each field changes in one bit (``u`` from 2
to 3 sets bit 51, ``E`` from 64 to 96 sets bit 25, the limit from 40 to 32
clears bit 44), so six flops change. Synthesis keeps the reset values
nowhere else, since the register tables of 2.1's synthesis and of the
patched RTL's differ only in these six registers' resets.

Gates
-----

Every flop is an SDFHx1 with only a ``QN`` output, so ``pending[b]`` is fed
from ``cfg_data[b]``'s ``QN`` (``cfg_n``), through ``NOR2(cfg_n, rst)`` where
it resets to 0 and ``NAND2(cfg_n, rst_n)`` where it resets to 1, with
``rst`` and ``rst_n`` taken from per-bit inverter copies of
``sequencer.config_reset``.
``active[b]`` is fed by an AO32 whose terms the reset already holds at 0.
Each flop gets one two-input spare gate that passes the old next value
while the reset is low and gives the new reset value while it is high:

* pending sets (bits 51, 25): a ``NAND2(cfg_n, rst_n)`` drives D, and the
  old NOR2's output is cut,
* pending clear (bit 44): a ``NOR2(cfg_n, rst)`` drives D, and the old
  NAND2's output is cut,
* active sets (bits 51, 25): an ``OR2(ao32, rst)`` goes between the AO32
  and D, for bit 25 ahead of the hold buffer ``hold10033``, which stays,
* active clear (bit 44): a ``NOR2(ao32, rst)`` drives D in place of the
  inverter behind the AO32, whose output is cut.

The new gates share the reset nets of the old pending gates, which stay in
place with their outputs cut. ``rst_n`` (``net4039``, from the inverter
``remap4056``) of the old ``pending[44]`` NAND2 feeds the new NAND2s, and
``rst`` (``net4078``) of the old ``pending[51]`` NOR2 feeds the NOR2s and
OR2s. Neither clear needs an inverted reset, and the pending sets take
theirs from an existing inverter, so the ECO adds no inverter.

The script takes the nearest free spare of each kind. A cluster holds one
OR2, so the gates come from two clusters, ``control_2`` and ``control_3``.
Used gates keep their ``spare_`` names, because the project's checks count
a cell as a spare only while its inputs are tied, and release 2.1's rename
rule is meant for spare flops. The six flops keep 2.1's names with the old
reset in the suffix (for example ``configuration.pending[51]$_SDFFE_PP0P_``).
The sign-off's equivalence check pairs them with the registers of the
patched RTL's synthesis all the same, but the flow's own proof found no
relation between the registers until its copy of the netlist gave the six
flops the names of that synthesis (``grade1200_eco/proof_names.py``, run
r13).

Slack into each D pin on the extracted layouts with 5% OCV, as at
sign-off, release 2.1 / 2.2 (``build/grade_eco/eco/changes.txt`` and
``flop_slack.txt``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 9 9 12 12 12 12

   * - Flop
     - Spare gate
     - Distance (um)
     - Reset net
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``pending[51]``
     - ``spare_control_2_nand1``
     - 6.26
     - ``net4039``
     - 459.4 / 485.7
     - 68.9 / 67.3
     - 631.2 / 647.5
     - 29.5 / 29.3
   * - ``active[51]``
     - ``spare_control_2_or0``
     - 12.47
     - ``net4078``
     - 341.1 / 293.2
     - 62.3 / 103.3
     - 577.5 / 553.8
     - 23.1 / 43.6
   * - ``pending[25]``
     - ``spare_control_3_nand1``
     - 6.26
     - ``net4039``
     - 460.5 / 486.4
     - 62.1 / 65.0
     - 632.6 / 647.4
     - 25.6 / 27.4
   * - ``active[25]``
     - ``spare_control_3_or0``
     - 7.83
     - ``net4078``
     - 304.9 / 264.3
     - 85.4 / 120.6
     - 555.3 / 535.1
     - 33.0 / 50.7
   * - ``pending[44]``
     - ``spare_control_2_nor1``
     - 4.21
     - ``net4078``
     - 536.9 / 402.9
     - 54.4 / 67.2
     - 672.5 / 603.4
     - 22.2 / 29.8
   * - ``active[44]``
     - ``spare_control_2_nor0``
     - 9.07
     - ``net4078``
     - 315.4 / 279.3
     - 60.7 / 94.6
     - 561.4 / 545.3
     - 24.3 / 40.7

The added gate costs an active flop 36 to 48 ps of setup at SS and adds 34
to 41 ps of hold. The worst of the six keeps 264.3 ps of setup at SS and
27.4 ps of hold at FF.

Routing and masks
-----------------

No cell is added, removed, moved or resized, and the fill is untouched. The
16 nets with a new or moved pin are routed again incrementally and every
other wire stays, which adds 102.930 um to the 403,236.322 um of release
2.1. A flat comparison of the two GDS files (``grade1200_eco/gds_layers.py``)
finds eight changed masks (M2, V1, V2, M3, V3, M4, V4 and M5), while M1, V0,
the base layers and every cell placement stay.

The clock tree stays too, so release 2.2 keeps 2.1's deeper tree (design
review results, L2) and its thin setup margin at sign-off, which only a new
layout could win back. The flow reads +4.8 ps of setup and +7.9 ps of hold,
as for 2.1, and the sign-off +1.1 ps of setup at SS and +8.2 ps of hold at
FF (run r13).

Release 3.0, the UHD derivative
===============================

Release 3.0 is a second hard macro for the analyzer's UHD inputs. Each
instance takes lines of 128 to 3840 pixels and frames of up to 2160 lines,
so one instance carries 2160p30, which is 3840 x 2160 x 30 = 248.8 Mpixel/s
of active video. At 32 lanes and 1.0625 GHz the block gives
1062.5 x 32 / 128 = 265.6 Mpixel/s, so the clock (941 ps), the lane count,
the census, the 128 candidates, the winner pipeline, the histogram, the
monitor, release 1.1's recovery, release 2.2's power-on defaults and the 13
cycles of latency stay as they are. The ports, their widths and their order
are release 1.0's. Release 2.2's line SRAMs hold two lines of up to 2048
pixels each, so the derivative gets new line memories and, with them, a new
outline. The RTL, model, testbench and case generator of the derivative are
release 2.2's with the patches in ``uhd/``, which make applies to a copy.

Line memories
-------------

Six ``fakeram7_256x256`` (33.25 x 84 um) replace the six
``fakeram_256x128``, three per eye. A word holds the same 16 columns of two
lines, so column ``c`` is in word ``c / 16`` (``c[11:4]``), in byte
``p = c mod 16`` of each half. A 3840-pixel line pair fills 240 words and
the 256 words reach 4096 columns. The two halves keep release 2.2's order
(the newer line in bits [255:128], pixel ``p`` of a half at bits
``[8p + 7 : 8p]``), and the lines move down by one SRAM at each write-back
as before. Line ``n`` is gathered in a 128-bit line word in flops.

The slot schedule is release 2.2's (see Census front end). Every slot that
carries a pixel reads the word of its column from all three SRAMs in
phase 1, because the window needs the six older rows of every column and
the read data is valid only in the cycle after a read. A slot writes the
word back in phase 2 when it ends a word, at ``c mod 16 = 15`` or at the
line's last pixel. A 3840-pixel line therefore costs each SRAM 3,840 reads
and 240 writes. Per 16 columns a 256x256 moves 1.89 times the bits of a
256x128, and the limits' 5 mW for each 256x256 in the IR-drop check rests
on that count (design review U3). The project's own simulation model of
the new macro (``uhd/models/fakeram7_256x256.sv``) replaces the word on a
write and gives X in every cycle that does not follow a read, as the models
of the other two macros do.

The histogram keeps its two ``fakeram7_256x32``. A bin counts at most 4,096
words, which fits its 16 bits.

Widths
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.2
     - Release 3.0
   * - column, line pixel count, frame width
     - 11 bits, modulo 2048
     - 12 bits, modulo 4096
   * - overlong-line rule: a line ends after its Nth pixel
     - N = 2048
     - N = 4096
   * - input line index, map line number, map lines in a frame
     - 11 bits, up to 2047
     - 12 bits, up to 4095
   * - valid word count of a line, percentile ranks
     - 11 bits
     - 12 bits
   * - edge-zone count of a line, flagged and empty lines of a frame
     - 11 bits
     - 12 bits
   * - frame number in a report
     - 8 bits, modulo 256
     - 6 bits, modulo 64
   * - ``E`` in the configuration packet
     - 11 bits
     - 11 bits (unchanged)

A line of 4096 pixels makes at most 4,090 valid words, because the first
six columns are never valid, so 12 bits hold every count. The percentile
rank is ``floor(valid x p / 1024)``, bits [21:10] of a 22-bit product (21
bits in release 2.2). A frame
of more than 4,101 lines wraps its line numbers and counts modulo 4096, as
release 2.2 wraps them modulo 2048. The edge zones are columns below ``E``
and columns at or above ``(W mod 4096) - E``, with ``W`` the frame width.

Report layout
-------------

Three report fields need a twelfth bit and only bit 15 is free, so the
frame number gives up its top two bits. Every field of release 2.2 keeps its
bits, and the new top bits go in bit 15 and bits 63:62 (design review U4).
This changes the report for HD streams too: the 65th frame after reset
reports frame number 0, where release 2.2 reports 64. The interface
specification gives the layout beside release 2.2's.

.. list-table::
   :header-rows: 1

   * - Bit
     - Line report
     - Frame report
   * - 15
     - bit 11 of the map line number
     - bit 11 of the map lines in the frame
   * - 62
     - bit 11 of the valid word count
     - bit 11 of the lines with a flag
   * - 63
     - bit 11 of the edge-zone count
     - bit 11 of the empty lines
   * - [61:56]
     - frame number, modulo 64
     - frame number, modulo 64

Verification
------------

The bench keeps its twelve runs, and the derivative's cases go into
existing ones (design review U5). Lines of 3840 pixels, a line of more than
4096 pixels and a long frame of 128-pixel lines are added, and every
widened field reaches a value above 2047 in some run. The map line number
of input line ``n`` is ``n - 6``, so map line 2048 needs a frame of 2,055
lines, one more than the review's figure of 2,054, which gives map lines 0
to 2047 and a count of 2,048. Every case's expected files come from the
patched model. Mutants and coverage run on the derivative's RTL at the same
bars as release 2.2, in CI.

Outline
-------

The outline is sized as release 1.0's: the synthesized standard-cell area
with 12% for scan and repair, plus the macros, at the starting utilization
of 54%, with an aspect ratio of 1.6, rounded up to whole rows and sites.
The core takes two more rows than the area asks for, so that the pins of
the SRAMs flush with its north edge lie on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at synthesis
     - 36,949 cells, 6,427.7 um2 (release 2.2: 36,317)
   * - macros
     - 6 x 33.25 x 84 + 2 x 8.36 x 42 = 17,460.2 um2
   * - core
     - (6,427.7 x 1.12 + 17,460.2) / 0.54 = 45,665 um2 asked,
       270.22 x 169.56 um = 45,818 um2 given
   * - die
     - 272.38 x 171.72 um = 46,772 um2 (1.59:1), the core 1.08 um inside
   * - utilization after placement
     - 55.0% (run r16)

The review of the plan estimated a core of about 45,400 um2 (269.5 x
168.4 um) and the synthesized netlist gives 45,818 um2.

Floorplan
---------

The macros form one row along the north core edge, flush with it, all in
R0 with their pins on the west side. From the west come the left eye's
``lines45``, ``lines23`` and ``lines01``, then the right eye's three in the
same order, then a 20 um gap of rows, and the two histogram SRAMs stacked in
one column at the east edge, 0.48 um apart. ``lines01`` is written from the
line word's registers and takes most hold buffers, so it stands east of the
other two of its eye, where its channel is fed from both sides. Rows stop
1.35 um below the macros and 0.54 um east of them, so that the rails keep
their spacing to the macros' obstructions.

A pin channel runs west of every SRAM column. Every SRAM pin lies on M4
inside the SRAM's M4 obstruction, so its wire leaves west into the channel
and turns south there on M3, M5 or M7, or climbs over the SRAM west of the
channel and comes down on M5 or M7, which the SRAMs do not block. A
channel's supply is those vertical tracks clear of the straps, of which
global routing uses 75% (the routing adjustment). Its demand is the signal
pins, the hold buffers at its foot and the SRAM clock buffers, and each
channel is made just wide enough to keep the demand within 90% of the
usable tracks (design review C3). The hold-buffer figure counts 2.2 buffers
for every input launched by a register, release 2.1's worst rate.

.. list-table::
   :header-rows: 1

   * - Channel of
     - Width (um)
     - Usable tracks (of supply)
     - Demand
   * - ``left_front.lines45`` (no macro west of it)
     - 13.39
     - 608 (811)
     - 523 pins + 22 hold + 1 clock = 546 (90%)
   * - ``lines23`` and the right eye's ``lines45``
     - 4.06
     - about 975 (1,300)
     - 546 (56%)
   * - ``lines01`` of each eye
     - 4.06
     - about 975 (1,300)
     - 523 + 304 hold + 1 = 828 (85%)
   * - the histogram column
     - 8.37
     - 379 (506)
     - 150 + 186 + 2 = 338 (89%)

The plan's candidate of two SRAM rows on the north and south edges does not
fit (design review U1). Two arrangements were judged at global route in
run r15. One row of all eight with each histogram SRAM in its own channel
missed nothing but left a 29 x 43 um pocket under the histogram SRAMs
empty. The column of histogram SRAMs gave a 20 um gap of rows for the
histogram beside its SRAMs' pins, less wire and more setup slack at global
route in every placement seed tried, and was kept:

.. list-table::
   :header-rows: 1

   * - Figure (run r15)
     - One row of eight
     - Histogram column
   * - placed setup WNS at SS
     - +17.3 ps
     - +23.4 ps
   * - global route setup WNS, repaired
     - +24.7 ps
     - +31.4 ps
   * - overflow after repair
     - 1 track
     - 2 tracks
   * - wirelength
     - 576,357 um
     - 570,473 um

The logic fills the band under the macro row and the gap of rows, in data
flow order from west to east. Placement regions hold each unit near its
data during global placement, and each region is sized to its cells, with
the 12% margin, at its density. The floorplan stage prints the budget and
stops when a region is over its density (design review C2):

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place
     - Cells
     - Area with margin (um2)
     - Rows (um2)
     - Density (limit)
   * - left, right
     - census front ends
     - strips below their own SRAMs and channels
     - 2,009 and 2,008
     - 357
     - 714
     - 50% (50%)
   * - histogram
     - histogram
     - the gap of rows beside its SRAMs
     - 1,440
     - 241
     - 483
     - 50% (50%)
   * - input
     - input, configuration
     - west edge, beside the ``s_axis`` pins
     - 3,540
     - 657
     - 1,313
     - 50% (50%)
   * - output
     - output, monitor
     - east edge, beside the ``m_axis`` pins
     - 1,788
     - 339
     - 678
     - 50% (50%)
   * - lanes
     - 32 lanes in the folded order
     - a band across the core between input and output, halfway up the
       free rows
     - 5,152
     - 959
     - 2,740
     - 35% (35%)
   * - root gates
     - the four root gates and their enable flops
     - 8 x 2.16 um at the clock pin
     - 8
     - 1.4
     - 17
     - 8% (50%)
   * - the rest
     - window, group stage, winner, sequencer
     - the rows that the regions leave
     - 21,005
     - 4,287
     - 17,713
     - 24% (62%)

Pins: release 1.0's pins on release 1.0's edges and in release 1.0's order
along each edge (``s_axis_*`` west, both ``m_axis_*`` streams east, on M4
below the macro row; ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out`` on M5 about the middle of the south edge). The floorplan takes
their places from release 1.0's final layout, keeps the west and east pins'
heights, moves the south pins with the middle of the edge, and stops if the
order along an edge differs from release 1.0's. The sign-off holds the
ports and the pin order to release 1.0's (``[frozen]``).

The power grid, taps, scan chains and spare cells are release 2.1's, found
again by query on the new outline. Each SRAM gets its macro grid on its own
M4 supply pins. The 16 scan chains are stitched by location as in release
1.0, and 22 spare clusters (308 cells) stand in every region, the front
ends and the histogram included.

Clocking
--------

The clock structure is release 2.1's: four root gates and their enable
flops in an 8 x 2.16 um region at the clock pin, one tree from ``clk``, the
SRAM clock pins hung on the register tree after it is built and their
buffers sized at global route, and hold into the SRAMs repaired at global
route. In run r16 the registers' arrivals at SS lie between 297.8 and
340.3 ps (mean 315.8 ps), and the 127 port registers lie within 18.0 ps of
the mean at SS and 12.1 ps at FF, inside the flow's own bound of 30 ps and
the 47 ps (5% of 941 ps) that the ports allow.

RTL freeze of release 3.0
-------------------------

The derivative's RTL (``uhd/rtl.patch`` on release 2.2's RTL) is frozen
from the commit that adds this section, with the outline of run r16:

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (um2)
   * - die
     - 272.38 x 171.72 (1.59:1)
     - 46,772
   * - core
     - 270.22 x 169.56
     - 45,818

The first full pass (run r16) called for no RTL change. Its placed setup
slack at SS, with scan flops, clock gates, 5% OCV and the 28 ps uncertainty
in, was +12.9 ps, and its two sign-off misses were a flow setting (the
power recovery's setup guard) and the configuration of the frozen check.
The paths that other placement seeds missed by up to 174 ps in run r15 run
from ``output_unit.rpt_room`` at the east edge through the input unit to
the sequencer's credits at the west edge. They were left in the RTL,
because the flow's repair closed them in every seed that was taken through
global route, and registering ``rpt_room`` on the input side would move the
input's handshake by a cycle. After the freeze an RTL change of the
derivative needs a reason from a report, a review or a failing test, named
in its commit message, and a change that moves the outline needs the same.
