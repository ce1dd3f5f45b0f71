--- a/rtl/dismon.sv
+++ b/rtl/dismon.sv
@@ -90,8 +90,8 @@
 
   // sequencer
   logic                  beat_start;
-  logic                  beat_last;
-  logic                  line_open;
+  logic                  pixel_last;
+  logic                  line_continues;
   logic                  close_cut;
   logic                  disp_pop;
   logic                  accept_ok;
@@ -155,8 +155,8 @@
     .monitor_reset      (monitor_reset),
     .output_reset       (output_reset),
     .beat_start         (beat_start),
-    .beat_last          (beat_last),
-    .line_open          (line_open),
+    .beat_last          (pixel_last),
+    .line_open          (line_continues),
     .close_cut          (close_cut),
     .word_push          (word_push),
     .held_push          (tag_push),
@@ -193,8 +193,8 @@
     .slot_start        (slot_start),
     .census_load       (census_load),
     .beat_start        (beat_start),
-    .beat_last         (beat_last),
-    .line_open         (line_open),
+    .pixel_last        (pixel_last),
+    .line_continues    (line_continues),
     .close_cut         (close_cut),
     .right_pixel       (right_pixel),
     .right_luma        (right_luma),
@@ -416,6 +416,7 @@
     .gclk       (histogram_clk),
     .rst        (histogram_reset),
     .hist_wake  (hist_wake),
+    .frame_report_done (frame_report_done),
     .clock_en   (histogram_enable),
     .res_push   (res_push),
     .res_data   (res_data),
--- a/rtl/dismon_histogram.sv
+++ b/rtl/dismon_histogram.sv
@@ -8,6 +8,7 @@
   input  logic        gclk,
   input  logic        rst,
   input  logic        hist_wake,
+  input  logic        frame_report_done,
   output logic        clock_en,
   input  logic        res_push,
   input  logic [15:0] res_data,
@@ -42,20 +43,26 @@
     );
   end
 
-  // clear after reset
+  // clear after reset, and again after a frame report that follows a scan cut short
 
   logic       clearing;
   logic [7:0] clear_address;
+  logic       clear_request;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
       clearing <= 1'b1;
       clear_address <= '0;
     end
-    else if (clearing) begin
-      clear_address <= clear_address + 1'b1;
-      if (clear_address == 8'd255) begin
-        clearing <= 1'b0;
+    else begin
+      if (clearing) begin
+        clear_address <= clear_address + 1'b1;
+        if (clear_address == 8'd255) begin
+          clearing <= 1'b0;
+        end
+      end
+      if (clear_request) begin
+        clearing <= 1'b1;
       end
     end
   end
@@ -91,7 +98,7 @@
       open_bank <= 1'b0;
     end
     else begin
-      bump_read <= bump_start;
+      bump_read <= bump_start && !clearing;
       bump_data <= bump_read;
       if (res_push && res_last) begin
         open_bank <= !open_bank;
@@ -192,7 +199,9 @@
 
   assign data_nonzero = bank_data[scan_bank] != 32'd0;
   assign scan_write = scan_data && data_nonzero;
-  assign scan_read = reading && !scan_write && !read_address[8];
+  // A clear takes the bank ports, so no read is issued while it runs: the data of its write
+  // cycles would otherwise go into the counts and the scan.
+  assign scan_read = reading && !scan_write && !read_address[8] && !clearing;
 
   // accumulation stages
   logic        word_valid;
@@ -335,6 +344,32 @@
     end
   end
 
+  // A scan cut short leaves counts in its bank, which the next line in that bank would add to.
+  // Both banks are cleared once the frame's report is out, before a new frame's first map
+  // word can arrive. The request sits on the free clock, because the gate may be off then.
+  logic counts_left;
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      counts_left <= 1'b0;
+    end
+    else if (line_end && scan_busy) begin
+      counts_left <= 1'b1;
+    end
+    else if (clear_request) begin
+      counts_left <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_request <= 1'b0;
+    end
+    else begin
+      clear_request <= (frame_report_done && counts_left) || (clear_request && !clearing);
+    end
+  end
+
   // port schedule, one access per bank and cycle
   always_ff @(posedge gclk) begin
     if (rst) begin
@@ -396,7 +431,7 @@
       clock_en <= 1'b1;
     end
     else begin
-      clock_en <= hist_wake || clearing || bump_read || bump_data || (|port_ce) || scan_busy || line_done;
+      clock_en <= hist_wake || clearing || bump_read || bump_data || (|port_ce) || scan_busy || line_done || clear_request;
     end
   end
 
--- a/rtl/dismon_input.sv
+++ b/rtl/dismon_input.sv
@@ -23,8 +23,8 @@
   input  logic        slot_start,
   input  logic        census_load,
   output logic        beat_start,
-  output logic        beat_last,
-  output logic        line_open,
+  output logic        pixel_last,
+  output logic        line_continues,
   output logic        close_cut,
   output logic        right_pixel,
   output logic [7:0]  right_luma,
@@ -82,6 +82,7 @@
 
   // beat register
   logic        beat_valid;
+  logic        beat_last;
   logic [15:0] beat_data;
   logic [1:0]  beat_user;
   logic        beat_drop;
@@ -131,6 +132,7 @@
   logic        starts_map;
   logic        needs_room;
   logic        held;
+  logic        line_open;
 
   assign is_config = beat_user[1];
   assign is_start = !beat_user[1] && beat_user[0];
@@ -153,6 +155,14 @@
   assign consume = beat_drop || start_pixel;
   assign line_open = frame_open && (column != '0);
 
+  // A line also ends after its 2048th pixel, where the column count wraps and the next pixel
+  // starts a new line, so that a line that lost its tlast still gives a map line of its own.
+  assign pixel_last = beat_last || (this_column == 11'd2047);
+
+  // A closing beat held behind the last frame report must not stop the pad slots, because the
+  // report waits for the words that those pads push out of the delay line.
+  assign line_continues = line_open && !(beat_valid && closes && held);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       frame_open <= 1'b0;
@@ -238,7 +248,7 @@
     if (consume && closes) begin
       frame_map_lines <= map_lines;
     end
-    if (start_pixel && beat_last && this_line == '0) begin
+    if (start_pixel && pixel_last && this_line == '0) begin
       frame_width <= this_column + 1'b1;
     end
   end
@@ -273,7 +283,7 @@
     else if (start_pixel) begin
       right_pixel <= 1'b1;
       right_first <= new_line;
-      right_last <= beat_last;
+      right_last <= pixel_last;
       slot_map <= this_line >= FIRST_MAP_LINE;
       slot_head <= this_line == FIRST_MAP_LINE;
       slot_cut <= cut_pending || (is_start && line_open);
