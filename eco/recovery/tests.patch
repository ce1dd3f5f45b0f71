--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,6 +16,9 @@
 LANES = 32
 GROUPS = 128 // LANES
 
+# slots from a line's last pixel until the last words of its map line have left the delay line
+DRAIN_SLOTS = 68
+
 
 class CaseError(Exception):
     pass
@@ -62,15 +65,40 @@
     return left, right.astype(np.uint8), shift
 
 
+def packet_beats(config, beats=4):
+    word = config.pack()
+    return [((word >> 16 * i) & 0xFFFF, 2, int(i == 3)) for i in range(beats)]
+
+
+class Recovery:
+    """A stream that breaks the rules and the legal frame after it, as beat indices.
+
+    outcome names what 1.0 does differently: "carry" (counts left by a scan cut short
+    move a report of the legal frame), "width" (no frame width from a first line of more
+    than 2048 pixels), "lost" (a map line of more than 2048 pixels loses its line end),
+    "hold" (the input stops at a frame-closing beat that waits with a line open), "drain"
+    (the same stop, after a map line that ends at its 2048th pixel and starts no pad slots),
+    "clear" (a clear of 1.1 that meets a scan, which 1.0 never starts), or None where 1.0
+    already recovers.
+    """
+
+    def __init__(self, label, outcome, start):
+        self.label = label
+        self.outcome = outcome
+        self.start = start
+        self.legal = None
+        self.end = None
+
+
 class Stimulus:
     def __init__(self):
         self.beats = []
         self.frames = []
+        self.recoveries = []
+        self.broken = None
 
     def packet(self, config, beats=4):
-        word = config.pack()
-        for i in range(beats):
-            self.beats.append(((word >> 16 * i) & 0xFFFF, 2, int(i == 3)))
+        self.beats.extend(packet_beats(config, beats))
 
     def line(self, left, right, first=False):
         for x, (left_luma, right_luma) in enumerate(zip(left, right)):
@@ -79,13 +107,23 @@
 
     def frame(self, left, right, shift=None, lines=None):
         lines = len(left) if lines is None else lines
+        start = len(self.beats)
         for y in range(lines):
             self.line(left[y], right[y], first=(y == 0))
         self.frames.append((left, right, shift, lines))
+        if self.broken is not None:
+            self.broken.legal = start
+            self.broken.end = len(self.beats)
+            self.recoveries.append(self.broken)
+            self.broken = None
 
-    def stream(self, left, right, cut=0):
+    def stream(self, left, right, cut=0, label=None, outcome=None):
         """A frame whose rows may differ in width, and whose last row is sent without tlast
-        after cut pixels when cut is set, for the next frame-closing beat to cut."""
+        after cut pixels when cut is set, for the next frame-closing beat to cut. The next
+        legal frame is checked against the same frame sent alone. A stream sent while an earlier
+        one still waits for its legal frame belongs to that one."""
+        if self.broken is None:
+            self.broken = Recovery(label or f"stream at beat {len(self.beats)}", outcome, len(self.beats))
         rows = len(left) - 1 if cut else len(left)
         for y in range(rows):
             self.line(left[y], right[y], first=(y == 0))
@@ -130,6 +168,28 @@
     return disp, rpt, disp_post, rpt_post
 
 
+def write_stimulus(root, name, stimulus):
+    folder = root / name
+    folder.mkdir(parents=True, exist_ok=True)
+    write_hex(folder / "stim.hex", [model.stim_word(*b) for b in stimulus.beats], 5)
+
+
+# Model runs
+
+def model_block(beats, paced, release="1.1"):
+    block = model.Dismon(GROUPS, paced, release)
+    for beat in beats:
+        block.push(*beat)
+    block.settle(None)
+    return block
+
+
+def frame_at(block, start):
+    frames = [frame for frame in block.frames if frame.start == start]
+    require(len(frames) == 1, f"no frame of the model starts at beat {start}")
+    return frames[0]
+
+
 # Output analysis
 
 def map_frames(disp):
@@ -344,30 +404,36 @@
 # far percentile down.
 TOP_PLANES = [(0, 60, 2), (60, 190, 63), (190, 256, -5)]
 
+# With the plane at +63 pixels over most of the line and a high near point, counts left
+# below it would pull the near percentile down instead.
+NEAR_PLANES = [(0, 40, 1), (40, 256, 63)]
+NEAR_CONFIG = Config(p_near=300, p_far=990, edge_width=40, parallax_limit=150, divergence_limit=35, uniqueness=4)
+
 
 def cut_frames(stimulus, rng):
     """Frames closed inside a line, each followed by a legal frame."""
     left, right, _ = scene(rng, 10, 256, FRAMES_PLANES)
-    stimulus.stream(left, right, cut=150)
+    stimulus.stream(left, right, cut=150, label="start of frame after 150 pixels of input line 9")
     stimulus.frame(*frames_scene(rng))
 
     left, right, _ = scene(rng, 4, 256, FRAMES_PLANES)
-    stimulus.stream(left, right, cut=100)
+    stimulus.stream(left, right, cut=100, label="start of frame after 100 pixels of input line 3")
     stimulus.frame(*frames_scene(rng))
 
     left, right, _ = scene(rng, 10, 256, FRAMES_PLANES)
-    stimulus.stream(left, right, cut=120)
+    stimulus.stream(left, right, cut=120, label="packet after 120 pixels of input line 9")
     stimulus.packet(CUT_CONFIG)
     stimulus.frame(*frames_scene(rng))
 
     left, right, _ = scene(rng, 3, 256, FRAMES_PLANES)
-    stimulus.stream(left, right, cut=90)
+    stimulus.stream(left, right, cut=90, label="packet after 90 pixels of input line 2")
     stimulus.packet(FRAMES_CONFIGS["relaxed"])
     stimulus.frame(*frames_scene(rng))
 
-    # The histogram counts that the cut-short scan leaves reach the next frame.
+    # The histogram counts that the cut-short scan leaves would reach the next frame, but
+    # both banks are cleared after the frame report.
     left, right, _ = scene(rng, 9, 256, FAR_PLANES)
-    stimulus.stream(left, right, cut=64)
+    stimulus.stream(left, right, cut=64, label="start of frame after 64 pixels of input line 8", outcome="carry")
     stimulus.frame(*scene(rng, 9, 256, TOP_PLANES))
     stimulus.frame(*frames_scene(rng))
 
@@ -377,6 +443,21 @@
     stimulus.frame(left, right, shift)
     stimulus.frame(*frames_scene(rng))
 
+    # A first line cut after 64 pixels, right after a map line. Its close waits for the frame
+    # report before, whose last words still need the pad slots that follow the cut.
+    left, right, _ = scene(rng, 1, 256, FRAMES_PLANES)
+    stimulus.stream(left, right, cut=64, label="start of frame after 64 pixels of input line 0", outcome="hold")
+    stimulus.frame(*frames_scene(rng))
+
+    # A frame whose last line has 64 pixels and its tlast, closed by a packet, whose counts
+    # left over would reach the next frame under the new set.
+    left, right, _ = scene(rng, 9, 256, FAR_PLANES)
+    widths = [256] * 8 + [64]
+    stimulus.stream([row[:w] for row, w in zip(left, widths)], [row[:w] for row, w in zip(right, widths)],
+                    label="64-pixel input line 8 before a packet", outcome="carry")
+    stimulus.packet(NEAR_CONFIG)
+    stimulus.frame(*scene(rng, 9, 256, NEAR_PLANES))
+
 
 MERGE_SETTINGS = {
     9: dict(blur=(1,) * 5, fraction=0.35, sigma=1.0, flips=2),
@@ -564,24 +645,58 @@
     # leave known pixels in the line buffers wherever a line reaches past the lines above.
     left, right, _ = scene(rng, 12, 300, [(0, 80, 5), (80, 200, 60), (200, 300, -4)])
     widths = [256] * 7 + [64, 256, 300, 256, 256]
-    stimulus.stream([row[:w] for row, w in zip(left, widths)], [row[:w] for row, w in zip(right, widths)])
+    stimulus.stream([row[:w] for row, w in zip(left, widths)], [row[:w] for row, w in zip(right, widths)],
+                    label="lines of 64 and 300 pixels among lines of 256")
     stimulus.frame(*width_scene(rng, 256, 8))
 
-    stimulus.stream(*width_scene(rng, 100, 8)[:2])
+    stimulus.stream(*width_scene(rng, 100, 8)[:2], label="frame of width 100")
     stimulus.frame(*width_scene(rng, 256, 8))
 
     # a noisy left eye spreads the words over many bins, so that the percentile points can be
     # chosen where their low bits matter
     planes = [(0, 500, 7.25), (500, 1100, -12.5), (1100, 1600, 20), (1600, 2047, -3.75)]
     left, right, _ = scene(rng, 7, 2047, planes, noise=[(0, 2047, 4.0)])
-    stimulus.packet(point_config(left, right))
-    stimulus.stream(left, right)
+    points = point_config(left, right)
+    stimulus.packet(points)
+    stimulus.stream(left, right, label="frame of width 2047")
     stimulus.frame(*width_scene(rng, 256, 8))
 
     # the column count wraps in line 1, so its last 52 pixels make line 2
     left, right, _ = width_scene(rng, 2100, 9)
     widths = [256, 2100] + [256] * 7
-    stimulus.stream([row[:w] for row, w in zip(left, widths)], [row[:w] for row, w in zip(right, widths)])
+    stimulus.stream([row[:w] for row, w in zip(left, widths)], [row[:w] for row, w in zip(right, widths)],
+                    label="2100-pixel input line 1")
+    stimulus.frame(*width_scene(rng, 256, 8))
+
+    # A first line of 2048 + 256 pixels ends after its 2048th pixel and holds the frame
+    # width at 0, so every column lies in the edge zones. The negative plane in the middle
+    # columns then counts, which it would not under the width of the frame before.
+    left, right, _ = scene(rng, 9, 2048, [(0, 64, 3), (64, 192, -10), (192, 2048, 4)])
+    rows = [np.concatenate([left[0], left[1][:256]])] + [row[:256] for row in left[2:]]
+    rows_right = [np.concatenate([right[0], right[1][:256]])] + [row[:256] for row in right[2:]]
+    stimulus.stream(rows, rows_right, label="first input line of 2304 pixels", outcome="width")
+    stimulus.frame(*width_scene(rng, 256, 8))
+
+    # Input line 6 of 2048 + 200 pixels, its tlast lost, becomes map lines of 2048 and
+    # 200 words with a report each.
+    left, right, _ = width_scene(rng, 2048, 8)
+    rows = [row for row in left[:6]] + [np.concatenate([left[6], left[7][:200]])]
+    rows_right = [row for row in right[:6]] + [np.concatenate([right[6], right[7][:200]])]
+    stimulus.stream(rows, rows_right, label="2248-pixel input line 6", outcome="lost")
+    stimulus.frame(*width_scene(rng, 256, 8))
+
+    # The last map line ends at its 2048th pixel, without tlast, and a packet closes the frame
+    # with no line open. The pad slots after that pixel must push its last words out, because
+    # the next frame's first line is cut after 66 pixels by a packet that waits for the report.
+    # The legal frame then runs under the set of that packet, not under the reset set before.
+    left, right, _ = scene(rng, 7, 2048, [(0, 300, 4), (300, 1200, -9), (1200, 2048, 14)])
+    widths = [256] * 6 + [2048]
+    stimulus.stream([row[:w] for row, w in zip(left, widths)], [row[:w] for row, w in zip(right, widths)], cut=2048,
+                    label="2048-pixel input line 6 before a packet", outcome="drain")
+    stimulus.packet(Config())
+    left, right, _ = width_scene(rng, 256, 1)
+    stimulus.stream(left, right, cut=66)
+    stimulus.packet(points)
     stimulus.frame(*width_scene(rng, 256, 8))
     stimulus.packet(Config())
     return stimulus
@@ -647,6 +762,22 @@
     return stimulus
 
 
+def case_recovery(rng):
+    stimulus = Stimulus()
+    stimulus.frame(*scene(rng, 8, 256, TOP_PLANES))
+
+    # The first map line of ten lines of 8 pixels ends 56 beats after the frame before it
+    # and cuts that frame's last scan, so its frame report clears both banks while the
+    # scans of the short frame's later map lines run.
+    left, right, _ = scene(rng, 10, 8, [(0, 8, 1)])
+    stimulus.stream(left, right, label="frame of ten 8-pixel lines", outcome="clear")
+
+    # One map line only, so that a scan of it that stalls holds back the last two reports.
+    stimulus.frame(*width_scene(rng, 256, 7))
+    stimulus.packet(Config())
+    return stimulus
+
+
 def point_config(left, right):
     """Percentile points for a frame of seven rows whose two low bits each move a percentile:
     p_near with both bits clear, p_far with both set."""
@@ -708,23 +839,219 @@
         print(f"  empty: {flag} flags of the last frame's lines:", "".join(str(line[flag]) for line in last[:-1]))
 
 
-def check_cut_short(name, stimulus):
-    """A scan cut short must show in its line report, and the counts that it leaves must
-    show in the report of a later line."""
-    block = model.Dismon(GROUPS, paced=name not in UNPACED)
-    for beat in stimulus.beats:
-        block.push(*beat)
-    block.settle(None)
+def check_cut_short(name, stimulus, leftover=True):
+    """A scan cut short must show in its line report, and where leftover is set, the counts
+    that it leaves must show in the report of a later line of the same frame."""
+    block = model_block(stimulus.beats, name not in UNPACED)
     for kind, lines in (("cut short", block.cut_short), ("with counts left over", block.leftover)):
         shown = [index for index, (near, far) in lines
                  if (model.signed(block.rpt[index][0] >> 16, 9), model.signed(block.rpt[index][0] >> 25, 9)) != (near, far)]
         print(f"  {name}: line reports {kind}: {[index for index, _ in lines]}, differing from the line's own "
               f"percentiles: {shown}")
-        require(shown, f"{name}: no line report {kind} differs from one of the line's own words")
+        if kind == "cut short" or leftover:
+            require(shown, f"{name}: no line report {kind} differs from one of the line's own words")
     near_shown = [index for index, (near, _) in block.cut_short if model.signed(block.rpt[index][0] >> 16, 9) != near]
     require(near_shown, f"{name}: no line report cut short differs in its near percentile")
 
 
+def unnumbered(reports):
+    return [(tdata & ((1 << 56) - 1), tlast) for tdata, tlast in reports]
+
+
+def report_tags(reports):
+    return [(tdata & 0x7FF, tdata >> 56, tlast) for tdata, tlast in reports]
+
+
+def percentile_fields(tdata):
+    return model.signed(tdata >> 16, 9), model.signed(tdata >> 25, 9)
+
+
+def wrapped_map_lines(beats):
+    """Map lines of a frame's beats that end after 2048 pixels rather than at tlast."""
+    line = column = wraps = 0
+    for _, tuser, tlast in beats:
+        if tuser & 2:
+            continue
+        if tuser & 1:
+            line = column = 0
+        column += 1
+        if tlast or column == model.LINE_COLUMNS:
+            wraps += int(not tlast and line >= 6)
+            line += 1
+            column = 0
+    return wraps
+
+
+def frame_ends(beats):
+    """Pixel beats of each frame in a beat list, and how its last line stood when the frame
+    closed: "cut" inside the line, "wrapped" after a 2048th pixel without tlast, or "tlast"."""
+    frames = []
+    column = 0
+    ending = None
+    frame_open = False
+    for _, tuser, tlast in beats:
+        if frame_open and tuser & 3:
+            frames[-1][1] = "cut" if column else ending
+            frame_open = False
+        if tuser & 2:
+            continue
+        if tuser & 1:
+            frames.append([0, None])
+            frame_open = True
+            column = 0
+        if not frame_open:
+            continue
+        frames[-1][0] += 1
+        column += 1
+        if tlast or column == model.LINE_COLUMNS:
+            ending = "tlast" if tlast else "wrapped"
+            column = 0
+    return frames
+
+
+def lost_line_end_tags(frames, broken, lost):
+    """Report tags (line number or line count, frame number, tlast) of release 1.0, whose monitor
+    sees lost map lines fewer in the frame that starts at beat broken than the input counts.
+    That frame's report then waits for a line of the next frame, and so does every later
+    one. The tags stop where a frame-closing beat would wait for a report that never comes."""
+    tags = []
+    number = frame_number = 0
+    waiting = None
+    for frame in frames:
+        for _ in range(len(frame.results) - (lost if frame.start == broken else 0)):
+            tags.append((number, frame_number & 0xFF, 0))
+            number += 1
+            if number == waiting:
+                tags.append((waiting, frame_number & 0xFF, 1))
+                frame_number += 1
+                number = 0
+                waiting = None
+        if waiting is not None:
+            break
+        waiting = len(frame.results)
+        if number == waiting:
+            tags.append((waiting, frame_number & 0xFF, 1))
+            frame_number += 1
+            number = 0
+            waiting = None
+    return tags
+
+
+def report_position(block, frame):
+    return sum(len(earlier.reports) for earlier in block.frames[:block.frames.index(frame)])
+
+
+def word_position(block, frame):
+    return sum(len(earlier.words) for earlier in block.frames[:block.frames.index(frame)])
+
+
+def check_recovery(name, stimulus):
+    """The legal frame after each stream that breaks the rules must give the outputs of the same
+    frame sent alone. Where 1.0 does not recover, its outputs must differ, so that the case
+    fails on it."""
+    paced = name not in UNPACED
+    block = model_block(stimulus.beats, paced)
+    closing = packet_beats(Config())
+    for recovery in stimulus.recoveries:
+        legal = frame_at(block, recovery.legal)
+        alone = model_block(packet_beats(legal.config) + stimulus.beats[recovery.legal:recovery.end] + closing,
+                            paced).frames[0]
+        require(legal.words == alone.words and unnumbered(legal.reports) == unnumbered(alone.reports),
+                f"{name}: the frame after the {recovery.label} differs from the same frame sent alone")
+        line = f"  {name}: after the {recovery.label}: {len(legal.words)} words and {len(legal.reports)} reports as alone"
+
+        if recovery.outcome in ("carry", "width"):
+            old = model_block(stimulus.beats[:recovery.end] + closing, paced, "1.0")
+            shown = frame_at(old, recovery.legal if recovery.outcome == "carry" else recovery.start)
+            new = legal if recovery.outcome == "carry" else frame_at(block, recovery.start)
+            first = report_position(block, new)
+            moved = [first + i for i, (a, b) in enumerate(zip(new.reports, shown.reports)) if a != b]
+            require(moved, f"{name}: 1.0 gives the same reports as 1.1 around the {recovery.label}")
+            index = moved[0]
+            a, b = new.reports[index - first][0], shown.reports[index - first][0]
+            if recovery.outcome == "carry":
+                line += (f", 1.0 moves reports {moved}, report {index} near/far {percentile_fields(b)} "
+                         f"against {percentile_fields(a)}")
+            else:
+                line += (f", 1.0 changes the broken frame's reports {moved}, report {index} edge-zone count "
+                         f"{(b >> 45) & 0x7FF} against {(a >> 45) & 0x7FF}")
+
+        elif recovery.outcome == "hold":
+            earlier = block.frames[block.frames.index(frame_at(block, recovery.start)) - 1]
+            pixels = sum(1 for _, tuser, _ in stimulus.beats[recovery.start:recovery.legal] if not tuser & 2)
+            require(earlier.results and pixels < DRAIN_SLOTS,
+                    f"{name}: the {recovery.label} does not close before the last words of the frame before")
+            line += (f", 1.0 stops there because {DRAIN_SLOTS - pixels} slots of the frame before "
+                     f"are still to drain")
+
+        elif recovery.outcome == "drain":
+            ends = frame_ends(stimulus.beats[recovery.start:recovery.legal])
+            wrapped = wrapped_map_lines(stimulus.beats[recovery.start:recovery.legal])
+            require(len(ends) == 2 and ends[0][1] == "wrapped" and wrapped > 0 and ends[1][1] == "cut"
+                    and ends[1][0] < DRAIN_SLOTS,
+                    f"{name}: the {recovery.label} is not a map line ended by its 2048th pixel, then a frame "
+                    f"cut before the last words of that line are out")
+            line += (f", 1.0 stops there because its 2048th pixel starts no pad slots and the frame after it "
+                     f"is cut {DRAIN_SLOTS - ends[1][0]} slots before those words are out")
+
+        elif recovery.outcome == "lost":
+            lost = wrapped_map_lines(stimulus.beats[recovery.start:recovery.legal])
+            require(lost > 0, f"{name}: the {recovery.label} has no map line of more than 2048 pixels")
+            position = report_position(block, legal)
+            count = len(legal.reports)
+            new_tags = report_tags(block.rpt)[position:position + count]
+            upto = block.frames[:block.frames.index(legal) + 1]
+            old_tags = lost_line_end_tags(upto, recovery.start, lost)[position:position + count]
+            require(new_tags != old_tags, f"{name}: 1.0 would number the reports after the {recovery.label} alike")
+
+            # in 1.0 the next line's words join a map line of 2048 words, so its last word has no tlast
+            broken = frame_at(block, recovery.start)
+            first = word_position(block, broken)
+            ends = [first + i for i, (_, _, tlast) in enumerate(broken.words) if tlast]
+            lengths = np.diff([first - 1] + ends)
+            wrapped = [end for end, length in zip(ends, lengths) if length == model.LINE_COLUMNS]
+            require(len(wrapped) >= lost, f"{name}: the {recovery.label} gives no map line of 2048 words")
+            line += (f", tlast on words {wrapped} that 1.0 drops, and (line, frame, tlast) of the reports "
+                     f"{new_tags} where 1.0 gives {old_tags}")
+        print(line)
+
+
+# the clear's bank writes, one word of each bank a cycle
+CLEAR_WRITES = 256
+
+
+def check_clear(stimulus):
+    """The short frame's first map line must cut the last scan of the frame before, so that the
+    clear after that frame's report meets the scan of the next map line. The legal frame must
+    come after every scan and clear of the short frame, so that it finds empty banks as it does
+    when sent alone. Release 1.0 clears no bank after a cut scan, so there the stream meets
+    nothing. Times count G cycles a beat, with every beat taken in turn."""
+    recovery, = stimulus.recoveries
+    beats = stimulus.beats
+    line_ends = [b for b in range(recovery.start, recovery.legal) if beats[b][2]]
+    map_ends = line_ends[6:]
+    shortest, longest = (model.scan_timing(np.full(model.BIN_PAIRS, filled))[1] for filled in (False, True))
+    require(beats[recovery.start - 1][2] and len(map_ends) >= 2,
+            f"recovery: the {recovery.label} lacks two map lines after a frame that ends at tlast")
+    cut = GROUPS * (map_ends[0] - (recovery.start - 1))
+    require(cut < shortest, f"recovery: the {recovery.label} does not cut the last scan of the frame before it")
+    reads = GROUPS * (map_ends[1] - map_ends[0]) + model.RANK_CYCLES + 1
+    require(reads < CLEAR_WRITES, f"recovery: no scan of the {recovery.label} meets the clear")
+
+    closing = packet_beats(Config())
+    alone = model_block(closing + beats[recovery.legal:recovery.end] + closing, True).frames[0]
+    width = next(b for b in range(recovery.legal, recovery.end) if beats[b][2]) + 1 - recovery.legal
+    first_word = GROUPS * (6 * width + DRAIN_SLOTS + 1)
+    settled = GROUPS * DRAIN_SLOTS + 2 * model.CLEAR_CYCLES + longest
+    require(alone.results and first_word > settled,
+            f"recovery: the legal frame after the {recovery.label} meets its scans or a clear")
+    print(f"  recovery: the first short map line ends {cut} cycles after the frame before, whose scan takes "
+          f"{shortest} at least, the next one's reads are due {reads} cycles after it, within the clear's "
+          f"{CLEAR_WRITES} writes, and the legal frame's first map word comes {first_word} cycles after the "
+          f"short frame, past its scans and clears ({settled}), with {len(alone.words)} words and "
+          f"{len(alone.reports)} reports as alone")
+
+
 def check_reset(stimulus, disp, rpt, disp_post, rpt_post):
     require(len(map_frames(disp_post)) == 1, "reset: the post-reset stream must hold one map frame")
     before = map_frames(disp)[1]
@@ -785,8 +1112,13 @@
     "reset": case_reset,
     "empty": case_empty,
     "rptstall": case_rptstall,
+    "recovery": case_recovery,
 }
 
+# Cases written as a stimulus alone, with no expected outputs, for the four-state run over the
+# whole stream. The interface leaves the words and reports of the recovery case's short frame open.
+STIMULUS_ONLY = {"recovery"}
+
 CHECKS = {"bars": check_bars, "empty": check_empty, "frames": check_frames}
 
 
@@ -810,13 +1142,19 @@
             rng = np.random.default_rng(seed)
             built = BUILDERS[name](rng)
             stimulus, reset_index = built if isinstance(built, tuple) else (built, 0)
+            if name in STIMULUS_ONLY:
+                write_stimulus(args.out, name, stimulus)
+                check_clear(stimulus)
+                print(f"  beats {len(stimulus.beats)}, {folder_size(args.out / name) / 1024:.0f} KiB")
+                continue
             disp, rpt, disp_post, rpt_post = write_case(args.out, name, stimulus, reset_index)
             if name == "reset":
                 check_reset(stimulus, disp, rpt, disp_post, rpt_post)
             elif name in CHECKS:
                 CHECKS[name](stimulus, disp, rpt)
             if name in ("frames", "widths"):
-                check_cut_short(name, stimulus)
+                check_cut_short(name, stimulus, leftover=(name == "widths"))
+                check_recovery(name, stimulus)
 
             valid = sum((w >> 9) & 1 for w, _, _ in disp)
             known, valid_known, quarter, half = match_stats(stimulus, disp)
--- a/tb/dismon_tb.sv
+++ b/tb/dismon_tb.sv
@@ -2,6 +2,10 @@
 
 `timescale 1ns / 1ps
 
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases"
+`endif
+
 module dismon_tb;
 
   // Latency rule at the ports: map word (line k, column x) reaches the port register P cycles after
@@ -105,6 +109,7 @@
   int place_full [MAX_DISP];
   int place_post [MAX_DISP];
   int accept_cycle [MAX_BEATS];
+  bit ends_wrapped [MAX_BEATS];
   int latency_words = 0;
 
   // Run state
@@ -232,7 +237,7 @@
 
     if (line < 6)
       return;
-    if (pixels < 3 || pixels > 2048) begin
+    if (pixels < 3) begin
       fail($sformatf("the stimulus has a map line of %0d pixels, which the bench does not check", pixels));
       return;
     end
@@ -296,10 +301,8 @@
         line_start = b;
       column++;
       if (beat[18] || column == 2048) begin
-        if (!beat[18] && line >= 6) begin
-          fail("the stimulus has a map line of more than 2048 pixels, which the bench does not check");
-          return;
-        end
+        if (!after_reset)
+          ends_wrapped[b] = !beat[18];
         map_line(line_start, column, frame, line, after_reset, words);
         if (failed)
           return;
@@ -466,7 +469,7 @@
         return;
       end
     endcase
-    case_path = {"tests/cases/", case_name};
+    case_path = {`CASE_ROOT, "/", case_name};
     $display("test %s, case %s, seed %0d, clock period %0.3f ns", test_name, case_path, seed, period_ns);
 
     load_case();
@@ -505,20 +508,20 @@
 
   // Pixel beats that must follow the beat before them by one slot. A start of frame can wait for
   // the previous frame's report and a line's first beat for a report entry, so in general only
-  // beats inside a line count. The workload's one frame of long lines never waits, so there every
-  // pixel beat counts.
+  // beats inside a line count. A line also starts after 2048 pixels without tlast. The workload's
+  // one frame of long lines never waits, so there every pixel beat counts.
   function automatic bit paced_beat(input int index);
     if (stim[index][17] || stim[index - 1][17])
       return 1'b0;
     if (pace_across_lines)
       return 1'b1;
-    return !stim[index][16] && !stim[index - 1][18] && !stim[index - 1][16];
+    return !stim[index][16] && !stim[index - 1][18] && !ends_wrapped[index - 1] && !stim[index - 1][16];
   endfunction
 
   function automatic string beat_text(input int index);
     if (stim[index][16])
       return "a start of frame";
-    if (stim[index - 1][18])
+    if (stim[index - 1][18] || ends_wrapped[index - 1])
       return "the first beat of a line";
     return "inside a line";
   endfunction
