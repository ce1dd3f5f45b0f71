--- a/model/dismon_model.py
+++ b/model/dismon_model.py
@@ -238,7 +238,8 @@
 
 # A map line's candidates reach about 60 slots past the lines on either side, where the
 # line parity no longer tells them apart. The monitor takes the frame width from the
-# next frame's first line, so that line must also outlast the last map line's words.
+# next frame's first line at its end, so that line must also outlast the last map line's
+# words. A first line cut by a frame close sets no width and needs only the first rule.
 NEIGHBOUR_WIDTH = 64
 FIRST_LINE_WIDTH = 72
 
@@ -247,6 +248,14 @@
 RANK_CYCLES = 10
 BIN_PAIRS = 256
 
+# After a scan cut short, release 1.1 clears both banks once the next frame report has
+# been written, which takes 259 cycles from that report. We refuse a map line whose words
+# could reach the histogram before the clear ends, with a margin for the cycles between a
+# scan's end and the frame report that follows it.
+CLEAR_CYCLES = 300
+
+RELEASES = ("1.0", "1.1")
+
 
 class StreamError(ValueError):
     """The stimulus reached a stream whose outputs the interface leaves open."""
@@ -303,11 +312,14 @@
 
 
 class Frame:
-    def __init__(self, config, number):
+    def __init__(self, config, number, start):
         self.config = config
         self.number = number
+        self.start = start
         self.lines = 0
         self.results = []
+        self.words = []
+        self.reports = []
 
 
 class Scan:
@@ -326,11 +338,17 @@
 
     cycles_per_beat is the slot length G. With paced set, beats are taken to be accepted
     back to back, one every G cycles, which fixes when a histogram scan is cut short.
+    release "1.0" gives the block before its recovery change, which the case generator
+    needs to show that its cases tell the two apart. It goes on where that block stops,
+    at a frame close that waits for a report while its line is open.
     """
 
-    def __init__(self, cycles_per_beat=4, paced=False):
+    def __init__(self, cycles_per_beat=4, paced=False, release="1.1"):
+        if release not in RELEASES:
+            raise ValueError(f"unknown release {release}")
         self.cycles_per_beat = cycles_per_beat
         self.paced = paced
+        self.release = release
         self.eyes = (LineBuffer(), LineBuffer())
         self.frame_width = None
         self.last_scan = None
@@ -346,11 +364,15 @@
         self.left = []
         self.right = []
         self.beat = 0
+        self.line_start = 0
+        self.frames = []
         self.previous_width = None
         self.previous_map = False
         self.open_bank = 0
         self.banks = [np.zeros(512, dtype=np.int64), np.zeros(512, dtype=np.int64)]
         self.scan = None
+        self.counts_left = False
+        self.clear_end = None
 
         # Lines whose scan was cut short, and lines whose histogram held counts that such
         # a scan left behind, as their report index and the near and far percentiles of
@@ -374,20 +396,27 @@
         self.packet = []
         if tuser & 1:
             self.close_frame(beat)
-            self.frame = Frame(self.pending, self.frame_number)
+            self.frame = Frame(self.pending, self.frame_number, beat)
+            self.frames.append(self.frame)
         if self.frame is None:
             return
 
+        if not self.left:
+            self.line_start = beat
         self.left.append(tdata & 0xFF)
         self.right.append((tdata >> 8) & 0xFF)
         if tlast:
             self.end_line(self.line_time(beat), ended=True)
         elif len(self.left) == LINE_COLUMNS:
-            # The column count wraps and the next pixel starts a line. A map line then
-            # gives no tlast word and the block loses its count of map lines.
-            if self.frame.lines >= 6:
-                raise StreamError("a map line of more than 2048 pixels")
-            self.end_line(self.line_time(beat), ended=False)
+            # The column count wraps and the next pixel starts a line. In 1.0 the 2048th
+            # pixel carries no line end, so a map line gives no tlast word and the block
+            # loses its count of map lines, and a first line sets no frame width.
+            if self.release == "1.0":
+                if self.frame.lines >= 6:
+                    raise StreamError("a map line of more than 2048 pixels")
+                self.end_line(self.line_time(beat), ended=False)
+            else:
+                self.end_line(self.line_time(beat), ended=True)
 
     def line_time(self, beat, config_beat=False):
         """Earliest and latest cycle at which a line whose last pixel is this beat ends at the
@@ -408,7 +437,7 @@
         frame.lines += 1
         is_map = index >= 6
 
-        if self.previous_map and (width < NEIGHBOUR_WIDTH or (index == 0 and width < FIRST_LINE_WIDTH)):
+        if self.previous_map and (width < NEIGHBOUR_WIDTH or (index == 0 and ended and width < FIRST_LINE_WIDTH)):
             raise StreamError(f"a line of {width} pixels right after a map line")
         if index == 0 and ended:
             self.frame_width = width
@@ -416,6 +445,10 @@
         if is_map:
             if self.previous_width < NEIGHBOUR_WIDTH:
                 raise StreamError(f"a map line right after a line of {self.previous_width} pixels")
+            if self.clear_end is not None:
+                if self.cycles_per_beat * self.line_start < self.clear_end:
+                    raise StreamError("a map line reaches the histogram while both banks are cleared")
+                self.clear_end = None
             blocks = [eye.block(line) for eye, line in zip(self.eyes, (left, right))]
             if any(np.any(block == UNKNOWN) for block in blocks):
                 raise StreamError("a map line over line buffer columns that no line has written")
@@ -423,6 +456,7 @@
             number = index - 6
             for x, word in enumerate(words):
                 self.disp.append((int(word), int(number == 0 and x == 0), int(x == width - 1)))
+            frame.words.extend(self.disp[-width:])
             self.settle(time)
             self.start_scan(frame, disparity, valid, time)
 
@@ -442,10 +476,11 @@
 
     def settle(self, time):
         """Report the map line whose scan is running, once the next map line ends at time
-        (None when no map line can end before the scan finishes)."""
+        (None when no map line can end before the scan finishes). Returns the latest cycle
+        at which the scan ends, or None when there was none."""
         scan = self.scan
         if scan is None:
-            return
+            return None
         self.scan = None
         counts = self.banks[scan.bank]
         filled = counts.reshape(BIN_PAIRS, 2).sum(axis=1) != 0
@@ -478,11 +513,15 @@
             for address in early:
                 counts[2 * address:2 * address + 2] = 0
             self.cut_short.append((len(self.rpt), own))
+            if self.release != "1.0":
+                self.counts_left = True
         empty, near, far, total = self.last_scan
         result = tested(empty, near, far, total, scan.edges, config)
         number = len(scan.frame.results)
         scan.frame.results.append(result)
         self.rpt.append((line_report(number, result, scan.frame.number), 0))
+        scan.frame.reports.append(self.rpt[-1])
+        return scan.time[1] + finish
 
     def close_frame(self, beat, config_beat=False):
         frame = self.frame
@@ -490,15 +529,24 @@
             return
         if self.left:
             self.end_line(self.line_time(beat - 1, config_beat), ended=False)
-        self.settle(None)
+        scan_end = self.settle(None)
         self.rpt.append((frame_report(frame.results, frame.number), 1))
+        frame.reports.append(self.rpt[-1])
         self.frame_number += 1
         self.frame = None
 
+        # the frame report waits for the frame's close and for its last scan
+        if self.counts_left:
+            report = max(self.cycles_per_beat * beat, scan_end or 0)
+            self.clear_end = report + CLEAR_CYCLES
+            for bank in self.banks:
+                bank[:] = 0
+            self.counts_left = False
+
 
-def run(beats, cycles_per_beat=4, paced=False):
+def run(beats, cycles_per_beat=4, paced=False, release="1.1"):
     """Disparity words (tdata, tuser, tlast) and reports (tdata, tlast) of a beat list."""
-    block = Dismon(cycles_per_beat, paced)
+    block = Dismon(cycles_per_beat, paced, release)
     for tdata, tuser, tlast in beats:
         block.push(tdata, tuser, tlast)
     block.settle(None)
--- a/model/README.rst
+++ b/model/README.rst
@@ -11,3 +11,21 @@
 The seeds are fixed, so two runs give identical files, and the generator exits
 with 1 when a case no longer contains the pattern it was built for.
 Regenerate and commit the cases whenever the model or the generator changes.
+
+The model gives release 1.1 of the block. With ``release="1.0"`` (an argument
+of ``Dismon`` and ``run``) it gives release 1.0, which differs after a line
+of more than 2048 pixels and after a scan cut short. The generator uses it to
+check that every case with such a stream fails on release 1.0. Release 1.0
+also stops at a frame close that waits for a frame report while a line is
+open, which the model does not follow, so the generator checks that stream
+by its timing. The cases
+committed in ``tests/cases/`` are those of release 1.0, and the release 1.1
+build writes its own in its patched copy.
+
+The release 1.1 generator also writes ``tests/cases/recovery/stim.hex``, a
+stimulus with no expected outputs. Its short frame cuts the last scan of the
+frame before, and the clear that follows meets the short frame's own scans.
+The interface specification leaves that frame's words open, so the stream is
+judged by the four-state run over the whole stimulus
+(``scripts/xprop_tb.sv`` with ``+whole``) rather than by the testbench. The
+generator checks the stream by its timing.
