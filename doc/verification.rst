============
Verification
============

The top-level testbench (``tb/dismon_tb.sv``) drives ``dismon`` from its
ports only. It feeds a case's input beats on ``s_axis``, takes every word
on ``m_axis_disp`` and ``m_axis_rpt``, and compares each one, in order and
bit for bit, with the words that the reference model wrote for the case.
It also checks the AXI4-Stream rules on both outputs, the reset behaviour
of the interface specification and the fixed latency. A run passes when
every expected word has been taken and no check has failed, and it then
prints ``BENCH PASS``. A watchdog ends a run that stops making progress.

The bench is built once and run twelve times, with the plusargs listed in
``design.json``. All twelve take 2.9 s of simulation together in the
sign-off command's bench check, well inside its 40 s. The bench uses no DPI, writes no file,
never looks inside ``dut`` and overrides no parameter.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 9 37 8 32

   * - Run
     - Case
     - What it exercises
     - Finding
     - What it checks
   * - ``test=workload``
     - workload
     - One frame of eight 1920-pixel lines with thirteen disparity planes
       from -60 to +58, with ``s_axis_tvalid`` held high and both outputs
       ready, then 3000 cycles without input
     - R6
     - every word, latency 13, one pixel beat every 4 cycles across lines,
       ``mpixel_per_s``, the busy and idle windows used for power
   * - ``test=scenes``
     - scenes
     - Two 256-pixel frames of textured planes with whole and fractional
       disparities, a packet between them (``u = 4``, ``E = 32``, points
       102 and 921)
     - none
     - every word, latency 13
   * - ``test=backpressure +seed=1``, ``+seed=3``
     - scenes
     - Random gaps anywhere in the input, with junk on the idle bus, and
       random ``tready`` patterns (5% to 100% for 256 to 2048 cycles) on
       both outputs
     - S2
     - every word, outputs held stable until taken
   * - ``test=gaps +seed=2``
     - scenes
     - Random ``s_axis_tvalid`` gaps of 1 to 30 cycles inside lines, outputs
       ready
     - R4
     - every word, latency 13 on every measured word
   * - ``test=bars``
     - bars
     - Pillarbox bars of luma 16 around a textured centre, then a frame
       whose two map lines fill the same histogram bins
     - R1, R8
     - d = 0 and valid in the bars, no flag, bins cleared between lines
   * - ``test=frames``
     - frames
     - Eight frames under six configuration sets, every field changing at
       every swap, two packets in one blanking, a packet before the first
       frame, a partial packet, a packet between two lines. Then frames
       cut inside a line by a start of frame and by a packet, in a map line
       and before one, and a map line cut after 64 pixels, which stops the
       scan of the line before it, each followed by a legal frame. Last, a
       frame of one 128-pixel line, which closes while the report of the
       frame before it is still to come
     - R2, S1
     - every word and report, latency 13, cut lines, a repeated report and
       counts left for the next frame, a start of frame that waits
   * - ``test=merge``
     - merge
     - Winners on a group's last lane with the second best on the next
       group's lane 1 at ``u`` = 9, 12 and 15, then noisy textures and dark
       dots that put the uniqueness terms at their top bits
     - R3
     - every valid bit, latency 13
   * - ``test=widths``
     - widths
     - Frames of width 128, 130, 1916 and 1920. Then a frame with lines of
       64 and 300 pixels among lines of 256, frames of width 100 and 2047,
       and a frame whose second line runs to 2100 pixels, each followed by
       a legal frame. The 2047-pixel frame runs under percentile points
       whose two low bits each move its percentiles
     - R7
     - every word and report, latency 13, rows above from the line buffers,
       a repeated report
   * - ``test=empty``
     - empty
     - A frame whose every pixel is rejected, a flagged frame, the empty
       frame again, then a frame that starts empty, is flagged in the
       middle and ends with clean lines
     - S4
     - empty flag, percentiles 0, no flag, frame flags kept to the frame
       report, latency 13
   * - ``test=reset``
     - reset
     - A 16-cycle reset after column 127 of input line 7 of the first frame,
       with the scaler going on with the same stream
     - S3
     - outputs quiet in reset, pixel beats dropped until the next start of
       frame, reset configuration afterwards, latency 13
   * - ``test=rptstall``
     - rptstall
     - ``m_axis_rpt_tready`` low for 20,000 cycles and high for 1,000, in
       turn, over a 24-line and an 8-line frame
     - S2
     - every report, the input held while a report waits

Every run also checks the following:

* no output ``tvalid`` or ``tready`` is unknown, and no word is unknown
  while its ``tvalid`` is high,
* ``s_axis_tready``, ``m_axis_disp_tvalid`` and ``m_axis_rpt_tvalid`` are
  low from the cycle after ``rst_n`` is first sampled low until the edge
  that samples it high,
* ``s_axis_tready`` first rises at the 258th edge after the edge that
  samples ``rst_n`` high, after the power-up reset and after every later
  one, with a beat offered from the first cycle after reset,
* a word held on an output while ``tready`` is low does not change or
  drop its ``tvalid`` before it is taken,
* in the runs that measure latency with ``s_axis_tvalid`` held high (all
  but gaps, backpressure and rptstall), every pixel beat that follows a
  pixel beat of its own line is taken exactly 4 cycles after it. The first
  beat of a line and a start of frame may wait for a report entry. The
  workload run holds every pixel beat after the first to 4 cycles, across
  line ends too, because its one frame of 1920-pixel lines never waits for
  a report. The rule applies only while ``s_axis_tvalid`` and both output
  ``tready`` have stayed high since the beat before,
* no word is left over or missing at the end.

The reset is held for exactly 16 cycles, the minimum length, in every run.

Cases
=====

Cases are written by ``model/gen_cases.py`` from the reference model
(``model/dismon_model.py``), which implements the specification's
algorithm and the interface specification's stream rules. Each case is a
folder in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents, one hex word a line
   * - ``stim.hex``
     - input beats: [18] ``tlast``, [17:16] ``tuser``, [15:0] ``tdata``
   * - ``disp.hex``
     - disparity words: [17] ``tlast``, [16] ``tuser``, [15:0] ``tdata``
   * - ``rpt.hex``
     - reports: [64] ``tlast``, [63:0] ``tdata``
   * - ``meta.hex``
     - beat, word and report counts, then the beat index of the reset and
       the word and report counts after it
   * - ``disp_post.hex``, ``rpt_post.hex``
     - the reset case only: what the model gives for the beats from the
       reset on

Scenes are made from a random texture for the right eye, and the left eye
is the same texture shifted by planted disparities per region, with
optional noise in the left eye only. Each case has its own fixed seed, so
regenerating gives identical files. The generator also checks that each
case still holds the pattern it was built for (for example that a wrong
merge or a wrong configuration swap would change a word or report of the
case) and exits with 1 when it does not. The bench cross-checks the case:
it recomputes from the stimulus how many map words each frame must give and
where each one comes from, and fails when the files disagree. It ends a
line at a frame-closing beat and after 2048 pixels as well as at ``tlast``,
and it fails on a stream that the interface specification leaves open (a
map line of fewer than three or more than 2048 pixels). With the 150 words
of a cut line taken out of the frames case it stopped with "the stimulus
makes 9550 map words, tests/cases/frames/disp.hex holds 9400".

Streams that break the rules
----------------------------

The frames and widths cases end with the streams of the interface
specification's section "Streams that break the rules", each followed by a
legal frame whose words and reports are checked like any other.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Case
     - Stream
     - What the model gives
   * - frames
     - start of frame after 150 pixels of input line 9
     - a fourth map line of 150 words, then the frame report
   * - frames
     - start of frame after 100 pixels of input line 3
     - no map line, a frame report of 0 lines
   * - frames
     - packet after 120 pixels of input line 9, a new set
     - a fourth map line of 120 words, the next frame under the new set
   * - frames
     - packet after 90 pixels of input line 2
     - no map line, a frame report of 0 lines
   * - frames
     - start of frame after 64 pixels of input line 8, whose line 7 holds a
       plane at +61 pixels
     - the report of map line 1 repeats the fields of map line 0, and
       counts of map line 1 move the ``far`` percentile of a map line of the
       next frame
   * - widths
     - in a frame of width 256, line 7 of 64 pixels and line 9 of 300
     - map lines of 64 and 300 words, the report of map line 0 repeats
       the last finished scan, map line 2 takes counts of map line 0, and
       the rows above past a line's end come from older lines, up to the
       1920-pixel frame before
   * - widths
     - a frame of width 100, a frame of width 2047
     - as for a legal frame
   * - widths
     - input line 1 of 2100 pixels with ``tlast`` only on the last
     - the 2049th pixel starts input line 2, so the frame has 10 input lines

The model follows the block where the interface specification does. It
keeps the line buffers of both eyes by groups of eight columns, with the
pixels last seen at each position, and it refuses a map line that would
read a column no line has written since power-up. It times the histogram
scan cycle by cycle from the last word of a map line, and it places the end
of the next map line from the count of beats between them. That holds only
when beats are taken back to back, one every 4 cycles, so the model places
a scan cut short only in cases whose runs hold ``s_axis_tvalid`` high, and
it refuses a stream where the outcome would depend on a cycle or two. It
also refuses the streams whose values the interface specification leaves
open. For the frames and widths cases the generator requires a repeated
report whose ``near`` percentile differs from that of the line's own words,
and a later report that the counts left over change, and prints them:

.. code-block:: text

   frames: line reports cut short: [46], differing from the line's own percentiles: [46]
   frames: line reports with counts left over: [49], differing from the line's own percentiles: [49]
   widths: percentile points of the 2047-pixel frame: p_near 24, p_far 951
   widths: line reports cut short: [8], differing from the line's own percentiles: [8]
   widths: line reports with counts left over: [10], differing from the line's own percentiles: [10]

Before the cases were written, each stream was also run through the RTL
with a throwaway testbench, to compare the model's rules with the block
over a range of line lengths, with ``s_axis_tvalid`` held high. All
matched from 50 pixels up. Map lines beside lines of 40 pixels or fewer
gave words that the model did not, because the candidates then reach a line
of the same parity. The window's reach puts that limit near 60 pixels, so
the interface specification leaves those words open below 64.

The merge case ends with four frames aimed at the uniqueness test. The
winner computes it as ``u * second > 16 * (second - best)``, which is the
specification's ``16 * best > (16 - u) * second`` rewritten, with a 10-bit
product and a 6-bit gap. Textures keep the second best below about 30, so
the upper bits of the product are set only at ``u = 15`` with a noisy left
eye, and seconds near 40 need dark dots on a flat ground, whose census words
are nearly all ones against zeros elsewhere. The generator draws these
frames until every bit of the product and of the gap, stuck at 0 and stuck
at 1, changes the valid bit of at least two pixels. It prints the counts:

.. code-block:: text

   merge: products u * second with bit 8 set: [270, 285, 300, 403, 416, 429, 442, 455, 468, 494, 507]
   merge: valid bit flips with one product bit stuck at 0 / 1, from bit 0: 15/2024 12/2024 10/2024 18/2024 120/2119 253/2134 379/2141 441/2170 30/2265 2/2268
   merge: valid bit flips with one gap bit stuck at 0 / 1, from bit 0: 115/156 125/216 117/277 85/287 42/705 12/723

Latency
=======

The bench measures latency at the ports, with the rule of the interface
specification. At 32 lanes the map word of map line ``k``, column ``x`` must
be in the port register ``P = 18`` cycles after the edge that accepted the
beat of input line ``k + 6``, column ``x + K`` with ``K = 68``. The bench
takes the first cycle in which the word is shown, subtracts the cycle of
that acceptance, and reports ``delay - (P - 13)`` as the latency. Every
word that has such a trigger beat must give exactly 13. Words of the last
68 columns of a line have no trigger beat and are not measured. The runs
with a stalled output (``backpressure`` and ``rptstall``) do not measure
latency, because the rule holds only with both outputs ready.

``K`` and ``P`` are constants of the bench. At 16 lanes they become 67 and
22 and must be changed with ``LANES``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Line
     - Runs
     - Value at 32 lanes
   * - ``FIGURE mpixel_per_s``
     - workload
     - 265.625, from 1062.5 times the pixel beats less one over the cycles
       from the first to the last pixel acceptance
   * - ``FIGURE busy_start_ns``, ``busy_end_ns``, ``idle_start_ns``,
       ``idle_end_ns``
     - workload
     - 259, 58071, 59608 and 61490 ns, the windows for full-load and idle
       activity
   * - ``FIGURE latency_min_cycles``, ``latency_max_cycles``
     - every run that measures latency
     - 13 and 13
   * - ``trigger beat to port register``
     - every run that measures latency
     - 18 to 18 cycles, over 807 (reset) to 9105 (widths) words
   * - ``input held up to ... cycles``
     - rptstall
     - 18953 cycles at most, five times for 100 cycles or more
   * - ``... pixel beats to drop``, words before and after the reset
     - reset
     - 384 beats dropped, 311 words before the reset, 768 words and
       4 reports after it

Second review cases
===================

The four cases of the plan's second review each have a run that shows
them. The expectations below were read from the generated files, and the
bench output from the runs.

**S1, configuration packets.** In the frames case the first packet after
reset ("start": ``p_near = 40``, ``E = 80``, parallax limit 100,
divergence limit 60, ``u = 5``) is followed by a line with no frame open,
which is dropped, and then by the first start of frame. Frame 0's line
reports have all three flags and 236 valid words, which is what the model
gives under "start". Under the reset values the same lines would give 246
and 242 valid words and no depth-budget flag. Packets P1 ("superseded":
parallax limit 1, divergence limit -100, ``u = 15``) and P2 ("quiet") then
arrive in one blanking. Frame 1's reports have no flag and a near
percentile of -32, as P2 gives, where P1 would have raised the divergence
flag with both percentiles at 8. The bench takes all 60 reports and 9550
words without a mismatch.

**S2, report backpressure.** In ``test=rptstall`` the report port is
stalled 20,000 cycles at a time. The bench saw the input held for up to
18,953 cycles while a report waited, five times for 100 cycles or more, and
then took all 22 reports in order. The run fails if the input is never held
for at least half a stall.

**S3, reset in mid-frame.** In ``test=reset`` the reset comes after beat
1923, the pixel at column 127 of input line 7. The scaler goes on with the rest of
that frame, 384 pixel beats, which must be dropped. The expectations after
the reset hold only the next frame's three map lines (768 words), three
line reports and one frame report numbered 0, all under the reset
configuration. The bench took 311 words before the reset and exactly those
768 words and 4 reports after it. An opened frame would have given an
extra frame report and moved the frame number.

**S4, empty line.** In the empty case a left ramp against a black right eye
costs the same at every candidate, so ``u = 1`` rejects every pixel. The
empty frame runs with a divergence limit of -20 and a parallax limit of 0,
so a line tested with percentiles of 0, or with the previous line's
figures, would raise a flag. Its line reports carry the empty flag, near
and far 0, count 0 and no other flag, and its frame report counts two empty
lines. The same frame comes again right after a flagged frame (near -41,
far 48) and gives the same reports.

The case ends with a 21-line frame under ``u = 1``, an edge-zone width of
16, a divergence limit of 20 and a parallax limit of 20. Its first seven
rows are the ramp against black, the next seven hold the four planes of the
flagged frame and the last seven one plane at +2 pixels. Map lines 0 to 3
are empty, lines 4 to 11 carry the edge, divergence and depth-budget flags,
line 12 has only the edge flag and lines 13 and 14 have none, while the
frame report must carry all four flags. The generator fails when the frame
loses this pattern. ``test=empty`` takes all 25 reports.

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic. The results below are for the default draw before and after
the changes to the merge and empty cases and to the bench, for the draw with
``--seed 2`` after them, and for both draws once the last frame of the
empty case was added. The last rows are for the default draw and the draws
with ``--seed 2`` and ``--seed 3`` once the frames and widths cases carried
the streams that break the rules, and for the ``--seed 3`` draw again after
the changes that its first run called for.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - default, before
     - 26 of 30
     - 20 of 20
     - 4, 12, 20, 27
   * - default, after
     - 27 of 30
     - 20 of 20
     - 4, 12, 27
   * - ``--seed 2``, after
     - 26 of 30
     - 16 of 20
     - 5, 14, 22, 27, 99, 102, 104, 109
   * - default, last empty frame
     - 27 of 30
     - 20 of 20
     - 4, 12, 27
   * - ``--seed 2``, last empty frame
     - 26 of 30
     - 17 of 20
     - 5, 14, 22, 27, 99, 102, 109
   * - default, streams that break the rules
     - 27 of 30
     - 20 of 20
     - 4, 12, 27
   * - ``--seed 2``, streams that break the rules
     - 27 of 30
     - 18 of 20
     - 5, 22, 27, 99, 109
   * - ``--seed 3``, streams that break the rules
     - 25 of 30
     - 18 of 20
     - 2, 10, 11, 14, 17, 93, 107
   * - ``--seed 3``, after its changes
     - 28 of 30
     - 19 of 20
     - 11, 14, 93

Survivor 20 (bit 8 of the winner's ``term_product`` stuck at 0) was real.
For a valid centre the second best is at most 48, so the product
``u * second`` is at most 720 and has bit 8 set only from 256 to 511.
Dropping the bit lowers it by 256, and a pixel that must be rejected is
accepted when ``16 * (second - best)`` lies between ``u * second - 256``
and ``u * second``. No earlier case had such a pixel. The merge case now
has 30 of them, and ``test=merge`` fails on the mutant at the first one.

The other three survivors of the default draw cannot be shown at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Survivor
     - Mutant
     - Why no port-level test shows it
   * - 4
     - ``winner_reset`` never asserted (sequencer, the copy that resets
       the group stage and the winner)
     - The reset is at least 16 cycles, and while it lasts the sequencer
       clears ``slot_cycle`` two edges in and holds the winner clock on. The
       group stage's valid bits then empty within three more edges, and
       ``merged``, the stage flags and ``res_push`` follow within eight, so
       the pipeline has flushed by about edge 12 of the reset whether it is
       reset or not. The output unit is itself in reset until after that.
   * - 12
     - ``scan_en`` stuck at 1 at the winner gate's test pin
     - The winner clock then never stops. The gate is on whenever a stage
       holds a pixel, and in the extra cycles the lanes, the group stage and
       the tag delay only carry values that no valid bit takes up, so the
       extra edges change nothing but power. Only the idle power figure can
       show it.
   * - 27
     - ``start_pad`` not masked by the sequencer's reset
     - A pad slot can then start only in the first cycle of a reset, while
       ``drain`` still holds its count. Every control register that
       ``start_pad`` reaches in the sequencer and the input unit is reset
       with priority by a copy asserted in the same cycle, and the data
       registers that it loads (``left_count``, the trailing columns and
       word tags) are written again before any use after the reset. The
       mutant changes no output under any input.

Survivor 104 of the ``--seed 2`` draw was real. With ``frame_fire``
inverted in the logic of ``any_empty``, the monitor clears the frame's
empty flag in every cycle without a line test or a frame report, so the
frame report keeps the flag only when its last line is empty. Every earlier
frame with an empty line ended with one, and because the next start of
frame closes a frame before its last line report, the frame report always
followed that report in the next cycle. The last frame of the empty case
now begins with empty lines and ends with clean ones (see S4), and
``test=empty`` fails on the mutant at the frame report. The same frame
keeps the edge, divergence and depth-budget flags of its middle lines,
which no other case did for the depth-budget flag.

Survivors 14 and 102 of that draw were real, and each needed a stream
that breaks the interface rules. Mutant 14 sets ``emit_first`` on the word
that a frame close emits first for a cut map line, so the word of column
N - 3 of a line cut after N pixels leaves with ``tuser`` set. Mutant 102
loads ``line_near`` in every cycle, which shows only when a map line ends
during the scan of the one before. The report that the interface
specification then asks for repeats the ``near`` percentile of the last
finished scan, while the mutant reports the bin that the stopped scan had
already found. ``test=frames`` fails on mutant 14 at its first cut map line
and on mutant 102 at report 46, whose scan the map line cut after 64 pixels
stops.

The other five survivors of that draw cannot be shown at the ports.
Survivors 27 and 99 change only the column tags of the words that end a map
line.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Survivor
     - Mutant
     - Why no port-level test shows it
   * - 5
     - ``line_end`` stuck at 0 in the histogram's ``pair_valid``, so a line
       end no longer clears it
     - ``pair_valid`` can then copy ``word_valid`` in the cycle after a line
       end. That cycle is the first of the ten in which the ranks are
       multiplied, and ``multiplying`` holds the running count at zero and
       stops the percentile search, while ``reading`` is low and keeps
       ``scan_finish`` low. The stale bit and the ``sum_valid`` behind it
       are gone within two cycles, and the sum registers are loaded again
       before the next scan uses them. The mutant changes no output under
       any input, legal or not.
   * - 22
     - ``left_word_first`` inverted in the input unit
     - The inverted output also feeds the register's own hold path, so the
       register toggles in every cycle in which no slot starts. Its only
       reader is ``word_first``, loaded on ``census_load``, which comes
       exactly four cycles after the slot start that loaded
       ``left_word_first``, with no slot start in between. After three
       toggles the inverted output shows the right value at every load,
       so ``m_axis_disp_tuser`` is unchanged. This holds at 16 and at 32
       lanes.
   * - 27
     - bit 1 of the constant in ``end_base + 2`` inverted where a line end
       loads ``trail_end``, so that tag is two columns low
     - ``trail_end`` is the column of the last word of a map line that ends
       while the trailing words of the line before are still being sent,
       which takes a line of one or two pixels. A word's column reaches only
       the monitor's edge-zone count, which takes valid words alone. Every
       word sent in a trailing slot is a border word, because the slot
       carries a pad or a pixel in column 0, 1 or 2 of the next line, and
       none of those has a valid census word. The mutant changes no output
       under any input.
   * - 99
     - bit 1 of ``trail_column`` inverted where a line end loads it
     - ``trail_column`` is the column of the other trailing words, and the
       reasoning for survivor 27 holds for them too. The mutant changes no
       output under any input.
   * - 109
     - ``phase3 && pixel_held`` inverted as the load condition of the right
       front end's ``census``
     - The front end then loads the word in every cycle but phase 3 of a
       pixel slot. At the edge that ends phase 2 it takes the comparisons of
       the window before that edge's shift, which is the word that the
       unmutated design holds, and it takes the new word at the next edge
       of its clock after phase 3. The word lags by one only until the
       edge that ends phase 0 of the next slot, while the window takes it
       at the edge that ends the last phase of that slot. Pad slots do not
       move the window, so loading in them changes nothing. The mutant
       would show only if the window took the word at the first edge after
       phase 3, which the specification also allows.

Four survivors of the first ``--seed 3`` run were real. Survivors 2 and 10
hold bit 1 and bit 0 of a packet's ``p_near`` at 1. No earlier packet had
percentile points whose low bits moved a percentile, because the planes of
the scenes put hundreds of words into a few bins. The 2047-pixel frame of
the widths case now has a noisy left eye, and the generator picks ``p_near``
with both low bits clear and ``p_far`` with both set, where each of those
bits moves a percentile (24 and 951). ``test=widths`` fails on both
mutants. Survivor 17 clears the input unit's beat register in the cycle
after every beat, which loses a beat that has to wait there. Only a
frame-closing beat waits there, while the previous frame's report is still
to come, and no earlier case closed frames that close together. The frames
case now ends with a frame of one 128-pixel line, whose closing start of
frame waits, and ``test=frames`` fails on the mutant. Survivor 107 never
asserts the sequencer's own reset copy. The sign-off command runs mutants
from an all-ones start, whose first edge loads that copy with 1, so the
power-up reset still works. A later reset, though, leaves the disparity
credits of the discarded words taken, and the block then takes beats more
slowly than one a slot. The bench now checks that rate, and ``test=reset``
fails on the mutant at beat 3913, taken 22 cycles after the one before.

The other three survivors of that draw cannot be shown at the ports.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Survivor
     - Mutant
     - Why no port-level test shows it
   * - 11
     - ``winner_enable`` stuck at 1 at the winner root gate
     - The winner clock then runs in every cycle. As with survivor 12 of the
       default draw, the extra edges reach only registers whose valid bits
       are low, so only the idle power shows it.
   * - 14
     - bit 3 of the reset value of the left delay line's tags inverted, so
       that every entry holds ``slot_map`` after a reset
     - A tag with ``slot_map`` but no pixel starts no word, no line end and
       no cut, because each of those needs ``out_pixel`` or ``out_cut``,
       which stay clear. These entries leave the delay line within 63 slots
       of the reset. The mutant changes no output under any input.
   * - 93
     - ``group_valid`` stuck at 1 as the load condition of the winner's
       ``run_second``
     - ``run_second`` then also loads in cycles without a group. Those come
       after the closing group of a pixel, and the uniqueness terms take
       ``run_second`` in the cycle after that group, before the first extra
       load. The next pixel's opening group loads it again from its own
       costs. The mutant changes no output under any input.

Coverage
========

All twelve runs together reach 100% of the RTL's lines (944 of 944) and
99.7% of its branches (396 of 397), against 90% each, with no exclusion.
The branch left is the input unit's saturation of its line count (frames of
more than 2047 lines). The cut lines, short lines and scans cut short of the
frames and widths cases reach the rest, which no legal stream does.


Netlists and equivalence
========================

The sign-off command runs the twelve runs of this bench on the synthesized
and on the final netlist, each from three random start states and from all
ones. In runs r03 to r06 all 24 passed, with the latency of 13 cycles on
both netlists.

The flow proves the placed netlist (``make equivalence``, in CI) and the
final netlist (``make equivalence-final``, in ``make signoff``) equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs left out. The final
netlists of runs r04 to r06 proved equal. A copy of the netlist of r04 with
one AND gate of the configuration unit changed to an OR gate was reported
not equivalent, so the proof does fail on a bad netlist. The sign-off
command's own comparison of the final netlist with the RTL leaves 552 of
its 38,045 compare points (554 in run r04) to random simulation, because
synthesis joins equal bits of the lanes' popcount quarters; this proof does
not depend on pairing them.

The project's own checks of the final netlist are the four-state run from
reset (no control output unknown after reset), the scan shift through all
16 chains, the share of gated flops and of SLVT cells, the starting
utilization and the idle power. Each was seen to fail on a bad input when
it was written; their figures for the final netlist are in run r03.

What is not tested
==================

* The streams whose outputs the interface specification leaves open, which
  the model refuses: map lines beside a line of fewer than 64 pixels, lines
  of one or two pixels, and a map line of more than 2048 pixels, after
  which only a reset recovers. The counts of words and reports that the
  specification gives for the first two are not checked either.
* A scan cut short in a run with gaps in the input, because the model can
  place one only when beats are taken back to back. The runs with gaps use
  the scenes case, which holds no stream that breaks the rules.
* Frames of more than 2047 lines, where the input unit's line count
  saturates.
* A reset longer than 16 cycles, two resets close together, a reset during
  the histogram clear, during a report stall or during a configuration
  packet.
* The bench at 16 lanes. ``K``, ``P`` and the generator's lane count are
  set for 32.
* Scan shift, the four-state check after reset and idle power are not
  part of the bench; they have their own scripts (below).

Planted faults
==============

The sign-off configuration plants each fault below in a copy of the
project and its build, and requires the named run or check to pass without
it and fail with it. A fault in the design comes back as a patch of the RTL
or of an SRAM model in ``tests/faults/``, and brings back the failing case
of one design review finding. A fault in the layout is made by
``tests/faults/damage.py``, which edits a built netlist or DEF in the copy.
The commands of those faults keep make from rebuilding the stage that wrote
the file (``make -o``), so the check reads the damaged file.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - What it breaks
     - Caught by
   * - ``equal_cost_lowest_index``
     - Equal costs go to the lowest candidate index (R1).
     - ``+test=bars``
   * - ``config_swap_at_frame_start``
     - The pending set becomes active at the start-of-frame beat (R2).
     - ``+test=frames``
   * - ``merge_tail_inside_neighbours``
     - With the winner on a group's last lane, the next group's best is
       taken outside its own winner's neighbours (R3).
     - ``+test=merge``
   * - ``shared_winner_gate``
     - The winner root gate takes the window's enable (R4).
     - ``+test=gaps`` (latency 25 against 13)
   * - ``lane_order_interleaved``
     - The lanes are moved to the order 0, 2 ... 30, 31, 29 ... 1 in the
       placed DEF (R5).
     - ``make check-floorplan``
   * - ``four_disparity_credits``
     - The disparity output has four credits at 32 lanes instead of six
       (R6).
     - ``+test=workload`` (a beat taken 10 cycles after the one before)
   * - ``partial_line_word``
     - The last, partly filled word of a line is not written (R7).
     - ``+test=widths``
   * - ``sram_write_or``
     - The histogram SRAM model ORs each write into the old word (R8).
     - ``+test=bars``
   * - ``config_capture_at_close``
     - The pending set is captured when a frame closes (S1).
     - ``+test=frames``
   * - ``report_without_reservation``
     - Map lines and frame closes do not wait for a report entry (S2).
     - ``+test=rptstall``
   * - ``pixels_before_frame``
     - Pixel beats after a reset are taken before a start of frame (S3).
     - ``+test=reset``
   * - ``empty_line_stale_percentiles``
     - An empty line keeps the previous line's percentiles, and they are
       tested (S4).
     - ``+test=empty``
   * - ``line_macro_turned``
     - One line SRAM in the placed DEF is mirrored (``FS``).
     - ``make check-floorplan``
   * - ``scan_enable_tied_off``
     - One scan flop's ``SE`` is tied to 0 in the final netlist.
     - ``make check-scan`` (the shift, since the chain trace still passes)
   * - ``window_gate_bypassed``
     - The window root gate is replaced by a buffer.
     - ``make check-gating`` (47.9% of flops gated)
   * - ``array_cells_slvt``
     - Every combinational cell of the window, lanes and group stage is
       made SLVT.
     - ``make check-vt`` (40.5% SLVT)
   * - ``core_rows_dropped``
     - The top 50 rows of the scan stage's DEF are removed.
     - ``make check-utilisation`` (60.6% at the start of placement)
   * - ``report_count_unreset``
     - The report FIFO's entry count loses its reset.
     - ``make check-xprop`` (RTL run)
   * - ``output_gate_swapped``
     - An AND gate of the output unit becomes an OR gate in the final
       netlist.
     - ``make equivalence-final``
   * - ``window_gate_always_on``
     - The window root gate's enable is tied to 1.
     - ``make check-power`` (80.5% idle power)
   * - ``winner_gate_test_enable_high``
     - The winner root gate's test enable is tied to 1, which is survivor
       12 of the default mutant draw.
     - ``make check-power`` (winner gate output moves when idle)

The figures in brackets come from runs of the checks on the final layout of
run r04.

The idle-power check also requires that no root clock gate output toggles
in the idle window, because the idle target rests on those gates. The power
ratio alone is a weak test of them. With the winner gate's test enable tied
to 1 idle power rose from 6.3% to 18.5% of full load, but with the same
fault on the histogram gate it rose only to 7.1%, well under the 15% limit,
since the histogram domain holds 384 flops and its SRAMs count as macro
power.

The workload run catches ``four_disparity_credits`` on the slot rule of
the interface specification, not on the throughput goal of the sign-off
limits. With four credits the first map words of input line 6 use them up,
and beat 11592 is taken 10 cycles after the one before. Finding R9 has no
logic to break.


Release 1.1
===========

Release 1.1 makes ``dismon`` recover at the next start of frame after every
stream that breaks the interface rules. Two streams did not recover in
release 1.0. A map line of more than 2048 pixels lost its line end, so that
every later report was numbered one line late. A scan cut short left counts
in its bank, and the next frame could take them. In 1.1 a line ends after
its 2048th pixel as if that pixel carried ``tlast``, and both histogram banks
are cleared after the first frame report that follows a scan cut short. A
third stream stopped the 1.0 block without being listed, and 1.1 fixes it
as well. In that stream a frame-closing beat waits for the frame report
before it while a line is open (see "Streams that break the rules" below).

The 1.0 testbench, model and cases stay as they are, and they still pass on
the 1.0 RTL. The release 1.1 build patches a copy of the project with the
RTL, model and test changes, writes the cases again with
``python3 model/gen_cases.py`` in that copy, and runs the sign-off command on
it. Legal streams give the same words and reports in both releases, so only
the frames and widths cases change.

Bench
-----

The bench changes in three places and keeps its twelve runs.

* It reads the cases from the folder given by the define ``CASE_ROOT``,
  ``tests/cases`` by default. The release 1.1 sign-off runs the patched
  bench from the project's root, while its cases lie in the patched copy.
* A map line of more than 2048 pixels is no longer refused. The bench ends
  it after its 2048th pixel and expects the rest as a map line of its own. It
  still refuses a map line of fewer than three pixels.
* The beat after a 2048th pixel without ``tlast`` starts a line, so the rule
  that holds pixel beats to one slot treats it as a line's first beat, which
  may wait for a report entry.

All twelve runs took 4.4 s of simulation together in the sign-off command's
bench check, against 3.9 s for the 1.0 bench and cases on the same machine
and the limit of 40 s.

Model
-----

``model/dismon_model.py`` gives release 1.1. ``Dismon`` and ``run`` take
``release="1.0"`` for the block before the change. The generator uses that to
show that a case tells the two releases apart. The 1.1 rules are these:

* A line ends after its 2048th pixel exactly as at ``tlast``. A first line of
  more than 2048 pixels therefore sets the frame width to 2048, which the
  monitor holds modulo 2048 as 0, so every column lies in the edge zones.
* After a scan cut short, both banks are emptied when the next frame report
  has been written. The model places that report at the later of the
  frame's close and the end of its last scan. It refuses a stream in which a
  map line starts less than 300 cycles after that point, because the clear
  takes 259 cycles and the words or scan of such a line would meet it.
* The first line of a frame that follows a map line must have 72 pixels only
  when it ends at ``tlast``, because only then does it set a frame width that
  the map line's last words could take. A first line cut by a frame close
  needs 64 pixels, as any line beside a map line does. Throwaway runs of the
  1.1 RTL gave the model's words with such a line cut after 64, 65, 67 and 68
  pixels.

Cases of the original streams
-----------------------------

The new streams sit in the frames and widths cases. Each is followed by a
legal frame whose words and reports are checked like any other.

.. list-table::
   :header-rows: 1
   :widths: 10 34 30 26

   * - Case
     - Stream
     - What the model gives
     - Release 1.0
   * - frames
     - start of frame after 64 pixels of input line 8, whose line 7 holds a
       plane at +61 pixels (the 1.0 stream)
     - the report of map line 1 repeats the last finished scan, and the next
       frame's reports are those of the frame sent alone
     - counts of map line 1 move the ``far`` percentile of the next frame's
       map line 0 (report 49, 245 instead of 252)
   * - frames
     - start of frame after 64 pixels of input line 0, right after a frame
       with map lines
     - a frame report of 0 lines, then the next frame as sent alone
     - the input stops, because the closing beat waits for the report of the
       frame before, whose last words wait for pad slots that the open line
       holds back
   * - frames
     - a frame whose input line 8 has 64 pixels and its ``tlast``, closed by a
       packet with a new set (``p_near = 300``)
     - the report of map line 1 repeats the last finished scan, and the next
       frame's reports are those of the frame sent alone
     - counts of map line 1 move the ``near`` percentile of the next frame's
       map line 0 (report 68, 243 instead of 252)
   * - widths
     - a first input line of 2048 + 256 pixels, then seven lines of 256, with
       a negative plane in columns 64 to 191
     - lines of 2048 and 256 pixels, a frame width of 0 and edge-zone counts
       of 125 to 129 a line
     - the frame keeps the width 256 of the frame before, and the edge-zone
       count of map line 0 is 1
   * - widths
     - six lines of 2048 pixels, then input line 6 of 2048 + 200 pixels with
       ``tlast`` only on its last pixel
     - map lines of 2048 and 200 words with a report each, then the next
       frame as sent alone
     - map line 0 ends without ``tlast``, the words of the next line join it,
       and every later report is numbered one line late

The other streams that break the rules are those of release 1.0 and give
the same outputs in both releases. With the new streams the frames case has
45,114 beats, 11,406 words and 72 reports, and the widths case 81,787 beats,
14,841 words and 50 reports.

For every stream of the frames and widths cases the generator checks that the
legal frame after it gives the words and reports of the same frame sent
alone, with its configuration, frame numbers aside. For the new streams it
also checks that release 1.0 would fail the case. It runs the 1.0 model for
the streams that 1.0 can place. For the 2248-pixel line it counts the
reports that the 1.0 monitor would number one line late. For the line cut
after 64 pixels it checks that the cut comes less than 68 slots after the
map line before, which is how long that line's last words need to leave the
delay line. It prints the evidence:

.. code-block:: text

   frames: line reports cut short: [46, 65], differing from the line's own percentiles: [46, 65]
   frames: after the start of frame after 64 pixels of input line 8: 768 words and 4 reports as alone, 1.0 moves reports [49], report 49 near/far (-20, 245) against (-20, 252)
   frames: after the start of frame after 64 pixels of input line 0: 512 words and 3 reports as alone, 1.0 stops there because 4 slots of the frame before are still to drain
   frames: after the 64-pixel input line 8 before a packet: 768 words and 4 reports as alone, 1.0 moves reports [68], report 68 near/far (243, 252) against (252, 252)
   widths: after the first input line of 2304 pixels: 512 words and 3 reports as alone, 1.0 changes the broken frame's reports [37, 38, 39, 40], report 37 edge-zone count 1 against 125
   widths: after the 2248-pixel input line 6: 512 words and 3 reports as alone, tlast on words [14128] that 1.0 drops, and (line, frame, tlast) of the reports [(0, 15, 0), (1, 15, 0), (2, 15, 1)] where 1.0 gives [(0, 15, 0)]

The widths case keeps its counts left over inside one frame (report 10),
which both releases give, because the banks are cleared only after the
frame report.

Cases of the review findings
----------------------------

The review of the release 1.1 change found three serious faults (design
review results, findings E1 to E3). Each has a directed stream that passes
on the 1.1 RTL and fails when its fix is taken out. E1 and E2 sit at the end
of the frames and widths cases and are checked word for word by the bench.
E3 leaves the words of its middle frame open, so it has a stimulus only and
is judged by a four-state run over the whole stream.

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 40

   * - Finding
     - Case
     - Stream
     - What the model gives
   * - E1
     - frames
     - a legal frame of 8 lines, then a frame whose first line is cut by a
       start of frame after 64 pixels, then a legal frame
     - a frame report of 0 lines, and the legal frame as when sent alone
       (512 words, 3 reports)
   * - E2
     - widths
     - six lines of 256 pixels and a seventh of exactly 2048 pixels
       without ``tlast``, closed by a packet (reset set), then a frame whose
       first line is cut after 66 pixels by a packet (the points of the
       2047-pixel frame), then a legal frame of 8 lines of 256 under that
       packet
     - a map line of 2048 words with ``tlast`` on its last word and its
       report, a frame report of 0 lines for the cut frame, and the legal
       frame as when sent alone
   * - E3
     - recovery
     - a legal frame of 8 lines of 256 pixels, a frame of 10 lines of 8
       pixels, a legal frame of 7 lines of 256, then a packet
     - no expected outputs. The first short map line cuts the last scan of
       the frame before, and the clear after that frame's report meets the
       scans of the short frame

In E1 and E2 the closing beat of the cut frame waits for the report of the
frame before it, and that report waits for words that only pad slots can
push out of the delay line. In E2 those pad slots are due because the
2048th pixel ends the map line. The packet that closes that frame cuts no
line, and the 66 pixels of the next frame push out only 66 of the last 68
words. The legal frame runs under the set of the cutting packet, so a
closing beat that was lost while it waited would show in its reports, whose
``near`` percentile differs under the reset set.

The generator checks each stream before it writes the case. The legal
frame after E1 and E2 must equal the same frame sent alone, and each stream
must stop the input in release 1.0, which the model does not follow and so
checks by its beats. For E3 it checks the timing with every beat taken in
turn. The first short map line must end within the shortest scan (272
cycles) of the frame before, the scan of the next short map line must be due
inside the clear's 256 writes, and the legal frame's first map word must
come after the short frame's scans and both clears. Release 1.0 starts no
clear, so E3 has no counterpart there.

.. code-block:: text

   frames: after the start of frame after 64 pixels of input line 0: 512 words and 3 reports as alone, 1.0 stops there because 4 slots of the frame before are still to drain
   widths: after the 2048-pixel input line 6 before a packet: 512 words and 3 reports as alone, 1.0 stops there because its 2048th pixel starts no pad slots and the frame after it is cut 2 slots before those words are out
   recovery: the first short map line ends 224 cycles after the frame before, whose scan takes 272 at least, the next one's reads are due 43 cycles after it, within the clear's 256 writes, and the legal frame's first map word comes 6420 cycles after the short frame, past its scans and clears (1398), with 256 words and 2 reports as alone

Four-state run over a whole stream
----------------------------------

With ``+whole`` the four-state check feeds every beat of the stimulus with
both outputs ready and then runs 2000 cycles more. It counts from the
stimulus the map words, line reports and frame reports that the interface
specification gives, and passes when no control output is unknown from
cycle 5 on, every beat has been taken and exactly those outputs have come
out. It runs from the root of the patched copy:

.. code-block:: text

   tools/fourstate.sh xprop_tb LOG models/ICGx2_ASAP7_75t_L.sv models/fakeram_256x128.sv
     models/fakeram7_256x32.sv RTL_FILES scripts/xprop_tb.sv
     +stim=tests/cases/recovery/stim.hex +whole

On the 1.1 RTL it gives:

.. code-block:: text

   18797 cycles, 3924 beats taken, 800 map words, 7 line reports, 3 frame reports
   XPROP PASS: no unknown control output from cycle 5 to 18797, and all 3924 beats, 800 map words and 10 reports through

The frames and widths cases pass the same run, with the counts that the
bench expects (11,406 words and 72 reports, 17,401 words and 56 reports).

Results on the 1.0 and 1.1 RTL
------------------------------

On the 1.0 RTL the patched bench passes ten runs and fails frames and
widths, each at the first new stream:

.. code-block:: text

   test=frames: report 49: expected 01101a3d5f9ec3000, got 01101a3d5ebec1000 (tlast tdata)
   at cycle 136232: 33989 of 45114 input beats accepted, 8088 disparity words and 49 reports taken
   test=widths: report 37: expected 00c0fa3d821d71000, got 00c0023d821d71000 (tlast tdata)
   at cycle 251405: 62783 of 81787 input beats accepted, 11128 disparity words and 37 reports taken

To see that each of the later streams fails on its own, copies of the two
cases were run with the streams before it taken out. The line cut after 64 pixels
of input line 0 stopped the input ("watchdog: no transfer for 10000
cycles"). The 64-pixel line before a packet failed at its next frame's
report. The 2248-pixel line failed at the word of column 2047 ("expected
2fc00, got 0fc00").

On the 1.1 RTL all twelve runs pass with a latency of 13 cycles on every
measured word.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulation
     - Measured words
   * - ``test=workload``
     - 0.36 s
     - 3704
   * - ``test=scenes``
     - 0.18 s
     - 1504
   * - ``test=backpressure +seed=1``, ``+seed=3``
     - 0.16 s, 0.19 s
     - not measured
   * - ``test=gaps +seed=2``
     - 0.17 s
     - 1504
   * - ``test=bars``
     - 0.12 s
     - 1260
   * - ``test=frames``
     - 1.02 s
     - 8218
   * - ``test=merge``
     - 0.36 s
     - 4512
   * - ``test=widths``
     - 1.48 s
     - 12533
   * - ``test=empty``
     - 0.14 s
     - 1260
   * - ``test=reset``
     - 0.09 s
     - 807
   * - ``test=rptstall``
     - 0.21 s
     - not measured

Results without each fix
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Finding
     - RTL
     - Result
   * - E1
     - 1.1 with ``line_continues = line_open``
     - ``+test=frames``: "watchdog: no transfer for 10000 cycles" with 38,643
       of 45,114 beats taken. The last one is the start of frame that closes
       the cut frame.
   * - E2
     - 1.1 with the sequencer's ``beat_last`` on the registered ``tlast``
       alone, while ``right_last`` and the frame width keep ``pixel_last``
     - ``+test=widths``: "watchdog: no transfer for 10000 cycles" with
       85,438 of 87,493 beats taken and 16,887 words, two short of the long
       map line's last word
   * - E2
     - 1.1 with ``pixel_last = beat_last``
     - ``+test=widths`` fails first at report 37, on the first line of 2304
       pixels. With the streams of longer lines taken out of the case it
       stopped at E2 with 62,710 of 64,765 beats taken.
   * - E3
     - 1.1 with ``scan_read`` issued during a clear
     - "XPROP FAIL: the whole stimulus did not come through within 81392
       cycles (3924 of 3924 beats taken, 800 of 800 map words, 6 of 7 line
       reports, 2 of 3 frame reports, 0 cycles with unknowns)"

The release 1.0 RTL fails ``+test=frames`` at report 49, on the counts of a
scan cut short, before it reaches E1, and ``+test=widths`` at report 37.

In the E3 run without the fix no control output goes unknown. The scan of
the second short map line reads while the clear writes, takes unknown data
and stops advancing, and when the clear ends its unknown bank enable spoils
the whole bank. The last short map line scans that bank and stalls too, so
the short frame's report waits until the legal frame's map line cuts that
scan. The clear after that report then meets the legal frame's only scan,
which never ends, and its line report and frame report never come. In a
two-state run the read during the clear returns some value and the scan goes
on, so the bench does not see the fault.

Coverage
--------

All twelve runs reach 100% of the 1.1 RTL's lines (959 of 959) and 99.8% of
its branches (405 of 406). The branch left is the input unit's saturation of
its line count, as in release 1.0.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - default
     - 27 of 30
     - 19 of 20
     - 4, 12, 27, 100
   * - ``--seed 2``
     - 27 of 30
     - 18 of 20
     - 5, 22, 27, 100, 110
   * - ``--seed 3``
     - 28 of 30
     - 18 of 20
     - 11, 14, 93, 100

The survivors of release 1.0 came back, some under numbers one higher
(99 and 109 of the ``--seed 2`` draw are now 100 and 110), and the reasons
given for them in the section "Mutants" above still hold. Three mutants of
the new logic were drawn. Mutant 93 of the ``--seed 2`` draw holds the 2048th-pixel
test of ``pixel_last`` at 0, and ``test=widths`` fails on it. The other two
survive.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Survivor
     - Mutant
     - Why no test of a specified stream shows it
   * - 100 (default)
     - ``!clearing`` stuck at 1 in ``scan_read``, so a scan issues reads
       while the banks are cleared
     - A scan can meet a clear only when a map line ends during it. After
       reset the input waits until the clear has ended. After a frame report,
       the line must start within the clear, and the specification leaves its
       percentiles open. A throwaway stream with such a line gave the same
       valid count, empty flag and edge-zone count with and without the
       mutant. It changed only the line's ``near`` and ``far``, the flags
       tested on them and the frame report figures taken from them, and the
       report left 102 cycles earlier. With line 5 of that frame at 64
       pixels the scan started after the clear, and the mutant changed
       nothing. It takes out the fix of review finding E3, and the
       four-state run over the recovery stimulus fails on it (planted
       fault ``reads_during_clear``).
   * - 100 (``--seed 3``)
     - the reset value of ``clear_request`` inverted
     - During reset ``clearing``, ``counts_left`` and the gate enable are
       forced by their own resets. At the first edge after reset the request
       sets ``clearing``, which the reset clear already holds, and falls
       because ``clearing`` is high. The mutant changes no output under any
       input, but the proof did not finish.

What is not tested in release 1.1
---------------------------------

* Map lines whose words or scan meet the clear after a scan cut short. The
  model refuses them, and the specification leaves their percentiles open.
* A line of more than 2048 pixels that leaves one or two pixels after its
  2048th, or that runs past 4096 pixels.
* The words that release 1.0 gives for a map line of more than 2048 pixels.
  The 1.0 specification leaves them open, so only its line end and report
  numbering are checked against 1.0.
* A first line cut after fewer than 64 pixels right after a map line. The
  1.1 RTL no longer stops there, but the words of the map line before are
  open.
* The sequencer's part of the fix of E2 alone has no planted fault in the
  sign-off configuration, because the 1.1 RTL has no signal of the
  registered ``tlast`` at the top level. A copy of the RTL made for the
  test showed that ``+test=widths`` stops on it (above), and the planted
  fault ``tlast_only_ends_line`` takes out the whole of change A.
* Gaps in the input around a line of more than 2048 pixels, and the pad
  slots that its 2048th pixel starts when the input pauses there.
* Every item of the release 1.0 list that this release does not change.

Planted faults of release 1.1
-----------------------------

The sign-off configuration of release 1.1 plants four faults in a copy of
the project after the patched copy is built. Each takes one fix out of the
copy's RTL (``eco/recovery/faults/remove_fix.py``), because ``patch`` does
not follow the build folder's link.

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix taken out
     - Caught by
   * - ``tlast_only_ends_line``
     - a line ends only at ``tlast``
     - ``+test=widths``
   * - ``no_clear_after_cut``
     - no clear after a scan cut short
     - ``+test=frames``
   * - ``held_beat_stops_pads``
     - ``line_continues`` is ``line_open``
     - ``+test=frames`` (watchdog)
   * - ``reads_during_clear``
     - bank reads issued during a clear
     - ``make eco-xprop-whole``, RTL level

Release 2.0
===========

Release 2.0 has the RTL, bench and cases of release 1.1, so everything
above holds for it. The grade's sign-off configuration runs the bench at
the grade's clock of 833 ps (the bench's ``+period_ns``), and the runs are
cycle-based, so the same twelve runs give the same beats, words and
reports at either period. In run r09 all twelve passed on the RTL and on
both netlists, with 13 cycles of latency on every measured word, 100% of
the lines and 99.8% of the branches (the same branch as in release 1.1),
and the default draw of mutants caught 27 of 30 and 19 of 20 of the
control logic. The survivors are 4, 12, 27 and 100, for the reasons given
above.

Planted faults of release 2.0
-----------------------------

The grade's configuration plants the four faults of release 1.1 in the
grade's copy of the RTL (``grade1200/faults/remove_fix.py``), four faults
of the project's own checks on the grade's final layout, and three faults
of the grade's review (design review results, findings G1 to G5):

.. list-table::
   :header-rows: 1

   * - Fault
     - What is planted
     - Caught by
   * - ``array_cells_slvt``
     - every LVT gate of the window, lanes and group stage made SLVT
     - ``check-vt``
   * - ``window_gate_always_on``
     - the window's root clock gate enabled for good
     - ``check-power``
   * - ``scan_enable_tied_off``
     - one configuration flop's scan enable tied to 0
     - ``check-scan``
   * - ``core_rows_dropped``
     - the top 50 rows of the scan-stage floorplan taken out
     - ``check-utilisation``
   * - ``layout_of_941_ps``
     - release 1.1's final layout timed at 833 ps
     - sign-off setup at SS, with 112 endpoints in ten groups missing
   * - ``group_without_slvt``
     - the group stage's SLVT cells made LVT in the final DEF
     - sign-off setup at SS (group B at -42.8 ps)
   * - ``report_ready_port_unbuffered``
     - the held buffer at ``m_axis_rpt_tready`` taken out of the final
       netlist and DEF, with the port wired to the report FIFO's two gates
     - the sign-off's electrical check, ``port_buffers``

Run record r10 gives the faults runs and the endpoint groups that fail
with ``layout_of_941_ps``.

Release 2.1
===========

Release 2.1 has the RTL, bench and cases of releases 1.1 and 2.0 and the
period of 2.0, so everything above holds for it. Its layout adds RVT
cells, spare cells and a changed SRAM clock, which the project's checks
meet as follows.

* The scan, gating, SLVT and floorplan checks set a spare cell apart only
  when its name begins with ``spare_`` and every input but the clock is
  tied. A spare flop with a loose data or scan input, one on a scan chain,
  or one whose clock net clocks no design flop fails ``check-gating`` or
  ``check-scan``. A design cell can't be set apart by this rule, because
  its inputs are not tied.
* The cell models and every timing and power script read the RVT views.
  The kit's fast RVT view of XOR2, XNOR2 and HA has an arc that its slow
  view lacks, so the recovery leaves those cells in LVT.
* ``check-sram-derate`` times setup at SS through the SRAMs with their
  delays 1.5 times late, because the SRAMs' views are typical only. It
  runs in ``make grade-lp-checks``.

Planted faults of release 2.1
-----------------------------

The configuration of release 2.1 plants the four faults of release 1.1,
the four of the own checks and the three of release 2.0's review on
release 2.1's copy and layout, and six more. The SLVT fault now also
turns RVT cells to SLVT, and the unbuffered-port fault takes out the hold
buffer that sits before the held port buffer in release 2.1.

.. list-table::
   :header-rows: 1

   * - Fault
     - What is planted
     - Caught by
   * - ``spare_flop_on_design_net``
     - a spare flop's data input wired to a design net
     - ``check-gating``
   * - ``spare_flop_in_chain``
     - a spare flop stitched into scan chain 3
     - ``check-scan``
   * - ``sram_clock_as_2_0``
     - every SRAM clock buffer back to BUFx4 on the final layout, with its
       nets routed again (review finding L3)
     - sign-off hold at FF
   * - ``spare_flops_on_tree``
     - the layout built with the spare flops left on ``clk`` while the
       tree is built (L1)
     - ``check-gating`` (spare flops on clock nets of their own)
   * - ``sram_read_paths_rvt``
     - every cell of the SRAM read paths made RVT in the final DEF (L4)
     - ``check-sram-derate``
   * - ``views_of_2_0``
     - release 2.0's fast Liberty view committed for release 2.1 (L2)
     - the sign-off's ``rebuilt`` check

Run record r11 gives the faults run. The release run of run r12 caught
all 17 again with the same catches; ``sram_clock_as_2_0`` still fails
hold at FF by only 0.1 ps at one endpoint, on a layout that is r11's
byte for byte, so its margin stays a weakness of that fault.

Release 2.2
===========

Release 2.2 has release 2.1's RTL with new reset values for ``u``, ``E``
and the divergence limit. Its copy applies ``grade1200_eco/model.patch``
and ``tests.patch`` and writes the cases again. The model's reset set
(``RESET_CONFIG``) takes the new values, while the field defaults of
``Config`` stay 2.1's, so every case sends the packets it sent before.

Reset case
----------

The sign-off allows twelve bench runs and all twelve are in use, so the new
values are tested inside the reset run. Its case now opens with a directed
frame that no packet precedes (beats 0 to 2047), then sends
``RESET_START`` and frame 1, and resets after beat 3971, in input line 7 of
frame 1. A second directed frame follows at beats 4356 to 6403 with no
packet since the reset. Both are 256 pixels wide with eight input lines, so
they give map lines 0 and 1:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - What only the 2.2 value gives, in both frames
   * - ``u``
     - Noisy pixels in map line 1 are rejected at 3 and valid at 2, at
       columns 64 and 130 after power-on and 130 and 252 after the reset.
       Word 320 is ``015e9`` (valid 0, -5.75 pixels, best cost 5).
   * - ``E``
     - A plane at -6 pixels over columns 64 to 95 gives line report 0 an
       edge count of 33 (1 with a zone of 64) and line report 1 its edge
       flag (31 against 0).
   * - ``divergence_limit``
     - A plane at +9 pixels over columns 96 to 129 puts the far percentile
       of both map lines at 36 quarter pixels, so line reports 0 and 1 and
       the frame report carry the divergence flag at 32 and not at 40.

The generator's ``check_reset`` requires that release 2.1's values, and
each field put back alone, change the outputs of both frames. Under such a
fault the bench stops in frame 0, so only the model checks the frame after
the reset.

Other cases
-----------

The workload, scenes, widths and rptstall cases send no packet before their
first frame, which now runs under the new values (backpressure and gaps
reuse the scenes case):

.. list-table::
   :header-rows: 1

   * - Case
     - Valid fraction, 2.1 / 2.2
     - Words changed
     - Reports changed
   * - workload
     - 0.993 / 0.992
     - 5
     - 2 of 2
   * - scenes
     - 0.895 / 0.882
     - 25
     - 4 of 10
   * - widths
     - 0.965 / 0.964
     - 27
     - 16 of 56
   * - rptstall
     - 0.902 / 0.882
     - 53
     - 18 of 22

The reset case grows from 4616 beats, 1536 words and 8 reports to 6408,
1792 and 10. In the workload ``u`` rejects five more words and the edge
count rises from 61 to 93 a line, while its far percentile (231 quarter
pixels) lies above both limits. Its power at TT is 79.141 mW against 2.1's 79.138 mW (run r13).

Results
-------

``make grade-eco-bench`` passes. The twelve runs take 3.30 s and give 13
cycles on every measured word (995 in the reset run). Coverage (959 of 959
lines, 405 of 406 branches) and the default mutant draw (27 of 30 with one
proved equivalent, 19 of 20 in the control logic, survivors 4, 12, 27 and
100) are those of release 2.1, verdict for verdict.

With 2.1's values put back in the RTL, ``--only bench`` fails the reset run
in every case. All three values and ``u`` alone stop it at ``disparity word
320 (frame 0 map line 1 column 64): expected 015e9, got 017e9``, and ``E``
and the limit alone at report 0 (an edge count of 1 against 33, and no
divergence flag). The runs of the other cases with a first frame under the
defaults fail too, except that ``E`` alone passes rptstall and the limit
alone fails only rptstall.

Netlists, equivalence and layout
--------------------------------

The sign-off repeats the twelve runs on the patched RTL synthesized again
and on the ECO's final netlist, with 13 cycles required on both. The active
set's reset value reaches no port, because active takes pending at the
first start of frame, before any output depends on it. That half is proved
and not tested: the sign-off's equivalence check covers the next states,
resets and sets of all 12,653 registers, and ``make grade-eco-equivalence``
proves the final netlist equal to the patched RTL. The six flops keep
release 2.1's cell names, whose suffix names the reset value that synthesis
saw (``$_SDFFE_PP0P_`` or ``$_SDFFE_PP1P_``), so the proof's copy of the
netlist gives them the names that synthesis of the patched RTL gives them
(``grade1200_eco/proof_names.py``). Without that copy the proof found no
relation between the registers and gave no answer, with the hints of either
release's synthesis. The same job with release 2.1's RTL against 2.2's
netlist ends as not equivalent, which shows that the proof sees the
change.

The ``[frozen]`` table keeps release 2.1's ports, pins, pin order, outline,
placement, base layers and clock tree (7 of 7 in run r13), and the
goals hold cells added, removed, resized and moved at 0 and nets routed
again at 16 or fewer. The default DRC draw checks 65 of the 322 windows, about a
fifth, and run r13 drew all three windows that the rerouted nets
cross by its third draw (the default and seeds 2 and 3). Five draws
(seeds 2 to 5 beside the default) passed and took 163 of the 322 windows.

Planted faults of release 2.2
-----------------------------

The configuration plants 17 faults: eight of release 2.2, the two of
release 1.1 that still apply, and seven of release 2.1's faults of the
project's own checks, on the ECO layout. Those of release 2.2 are:

.. list-table::
   :header-rows: 1

   * - Fault
     - What is planted
     - Caught by
   * - ``defaults_of_2_1``, ``uniqueness_of_2_1``, ``edge_zone_of_2_1``,
       ``divergence_limit_of_2_1``
     - release 2.1's values in the RTL, all three or one field (review
       finding M2)
     - ``bench:run/test=reset``
   * - ``new_cell_on_fillers``
     - the first gate placed as a new cell on filler sites (M1)
     - ``frozen:base_layers``
   * - ``pending_flops_only``
     - the ECO of the three pending flops only (M3)
     - ``equiv``
   * - ``layout_of_2_1_equiv``, ``layout_of_2_1_gatesim``
     - release 2.1's final layout in 2.2's place (M3)
     - ``equiv``, ``gatesim:final/test=reset``

The layout faults name no frozen item, which passes by construction when
the start is the layout itself. Beyond the earlier lists, release 2.2
leaves untested the active set's reset values, the frame after the reset
under a fault, and the DRC windows that the draw leaves out.

Release 3.0
===========

The derivative's model, case generator and bench are release 2.2's with
the patches ``uhd/model.patch``, ``uhd/tests.patch`` and
``uhd/bench.patch``, which make applies to a copy in ``build/uhd/``
together with the RTL patch. The model implements the 3.0 widths and report
layout and keeps the rows above a line in groups of 16 columns. Every
case's expected files are written again by the patched generator. The bench
keeps its twelve runs.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Stream added
     - Widened value above 2047 that it reaches
   * - ``workload``
     - 8 lines of 3840 pixels, the same 13 planes stretched to the wider
       line
     - valid word count 3,821
   * - ``widths``
     - a frame of width 4095 under ``E`` = 2047 with negative disparities
       over about 3,000 columns (in place of 2.2's frame of width 2047)
     - edge-zone count 2,556
   * - ``widths``
     - a 4148-pixel line, a first line of 4352 pixels, a 4296-pixel map line
       and a 4096-pixel map line cut by a packet (2.2's streams of 2048
       pixels that break the rules, at 4096)
     - the line end after the 4096th pixel and the frame width of 4096 held
       as 0
   * - ``empty``
     - 60 frames of one line, then a frame of 2,055 lines of 128 pixels,
       all flagged
     - map line number 2048, map lines 2,049 and flagged lines 2,049 in
       the frame report, frame number 64 shown as 0
   * - ``empty``
     - a frame of 2,054 lines of 128 pixels, all empty
     - empty lines 2,048, frame number 65 shown as 1

The generator stops when a case loses one of these values, and prints
where each is reached. The flagged and the empty lines of one frame cannot
both pass 2047 without the count wrapping, so the long frames are two. They
sit in the ``empty`` run, whose case no other run reuses, and take 2.16
million of the bench's 3.26 million cycles.

In every run the bench also checks that ``m_axis_disp_tlast`` and
``m_axis_disp_tuser`` are 0 whenever ``m_axis_disp_tvalid`` is low, from
the fifth cycle of a reset on (interface specification, Release 3.0). The
check failed on the RTL with mutant 108 planted by hand, at cycle 4164 of
``+test=empty``.

Results
-------

All twelve runs pass on the derivative's RTL in the sign-off's bench
check, with 265.625 Mpixel/s and 13 cycles of latency on every measured
word. The bench check takes 13.1 s (3.5 s for release 2.2), of which the
``empty`` run takes 10.6 s. The 3.0 model gives release 2.2's expected
files on 2.2's stimuli once the reports are put back into 2.2's layout, up
to the first line of more than 2048 pixels, where the two releases differ
by design.

.. list-table::
   :header-rows: 1

   * - Check (default draw)
     - Result
   * - coverage, lines
     - 961 of 961 (100%)
   * - coverage, branches
     - 405 of 406 (99.8%); the input unit's line index never reaches 4095,
       where it stops counting
   * - mutants, all modules
     - 27 of 30 caught, 1 proved equivalent
   * - mutants, control logic
     - 19 of 20 caught (18 before the tlast and tuser check)

Survivors 4, 11, 27 and 101 are release 2.2's survivors 4, 12, 27 and 100
of the default draw, renumbered, and the reasons given for them above hold
unchanged. Survivor 108 of the first run (``stage_valid[4]`` stuck at 1 in
the winner's ``res_last``) was real: after a line's last word, the stale
tag kept ``res_last`` high, and the output's port register, which takes
the winner's word while its FIFO is empty and the port is free, showed
``tlast`` with ``tvalid`` low. The new check catches it, first in
``+test=scenes``.

Planted faults of release 3.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - What is planted
     - Caught by
   * - ``uhd_read_once_per_word``
     - the line SRAMs read only in the slot of a word's first column
       (review finding U3)
     - ``bench:run/test=workload``
   * - ``uhd_frame_number_8_bits``
     - release 2.2's frame number, 8 bits at [63:56] (U4)
     - ``bench:run/test=empty``
   * - ``uhd_line_number_11_bits``, ``uhd_valid_count_11_bits``,
       ``uhd_edge_count_11_bits``
     - the twelfth bit of one line-report field left at 0 (U5)
     - ``bench:run/test=empty``, ``bench:run/test=workload``,
       ``bench:run/test=widths``
   * - ``uhd_line_end_at_2048``
     - a line ends after its 2048th pixel (U5)
     - ``bench:run/test=widths``
   * - ``uhd_line_macro_turned``
     - a line SRAM turned to MX in the placed layout (C4)
     - the own floorplan check
   * - ``uhd_core_rows_dropped``
     - 50 rows taken out of the layout at the start of placement (C1)
     - the own utilization check

Not tested in release 3.0: the frame report's twelfth bits of the flagged
and empty line counts are reached but have no planted fault of their own,
and neither has the frame report's map-line count, which shares the
line number's fault only in the line report. Frames of more than 4,101
lines, where the line numbers wrap, are not in any run. The gate-level runs
of the sign-off take the long frames too, and their time is in the run
record of the first full pass.
