--- a/tb/kiowa_rgbir_tb.sv
+++ b/tb/kiowa_rgbir_tb.sv
@@ -37,6 +37,7 @@
   localparam int R_SLOTS = 12;
   localparam int R_OUTPUT_WIDTH = 20;
   localparam int R_LAST_GAP = 21;
+  localparam int R_TUSER_AFTER = 22;
   localparam int SLOTS = 4;
 
   // record flags
@@ -325,13 +326,13 @@
   task automatic load_cases();
     string base;
     int handle;
-    base = {"build/eco2/src/tests/cases/", test_name};
+    base = {"build/rev3/src/tests/cases/", test_name};
     foreach (script[i]) script[i] = '0;
     foreach (raw_pixels[i]) raw_pixels[i] = '0;
     foreach (expected[i]) expected[i] = '0;
     handle = $fopen({base, ".script.hex"}, "r");
     if (handle == 0) begin
-      fail({"missing ", base, ".script.hex; run make eco2-sources"});
+      fail({"missing ", base, ".script.hex; run make rev3-sources"});
       finish_run();
     end
     $fclose(handle);
@@ -755,9 +756,11 @@
     int hblank;
     int error_row;
     int error_param;
+    int tuser_after;
     int lines_sent;
     int length;
     longint line_start;
+    longint line_cut;
     bit tracking;
     bit user_beat;
     bit cut_in_line;
@@ -774,12 +777,17 @@
     hblank = field(record, R_HBLANK);
     error_row = field(record, R_ERROR_ROW);
     error_param = field(record, R_ERROR_PARAM);
+    tuser_after = field(record, R_TUSER_AFTER);
     lines_sent = kind == ERR_FRAME_SHORT ? error_row : lines;
 
     // With error_param set, a FRAME_SHORT frame is cut in line error_row after error_param beats, by a TUSER on
     // the next clock. The line ends without TLAST or an idle clock, so it raises no line error.
     cut_in_line = kind == ERR_FRAME_SHORT && error_param > 0;
     if (cut_in_line) lines_sent = error_row + 1;
+
+    // With tuser_after set, a frame with a line error ends in line error_row, where the next TUSER comes
+    // tuser_after clocks after the line's first pixel and cuts whatever the line still carries
+    if (tuser_after > 0) lines_sent = error_row + 1;
     tuser_follows = record + 1 < script_frames && field(record + 1, R_KIND) != STRAY;
 
     // start of frame: after the blanking and the register writes it waits for
@@ -830,12 +838,14 @@
         length = error_param;
         if (tuser_follows) frame_tuser_cut[s] = cycle + longint'(length);
       end
+      line_cut = tuser_after > 0 && y == error_row ? cycle + longint'(tuser_after) : NEVER;
 
       for (int x = 0; x < length; x++) begin
-        if (abort_frame) break;
+        if (abort_frame || cycle >= line_cut) break;
         if (kind == ERR_GAP && y == error_row && x == error_param) begin
           if (tracking) line_error(s, y, x);
-          drive_idle(GAP_CLOCKS);
+          drive_idle(line_cut - cycle < GAP_CLOCKS ? int'(line_cut - cycle) : GAP_CLOCKS);
+          if (cycle >= line_cut) break;
         end
         user_beat = y == 0 && x == 0 && kind != STRAY;
         if (tracking && x == length - 1 && kind == ERR_LINE_SHORT && y == error_row) line_error(s, y, x);
@@ -849,6 +859,13 @@
         next_tuser = cycle;
         return;
       end
+      if (line_cut != NEVER && !abort_frame) begin
+        if (cycle < line_cut) idle_stream();
+        trigger_slots(record, 0, lines_sent, 1'b1);
+        next_tuser = line_cut;
+        if (tuser_follows) frame_tuser_cut[s] = line_cut;
+        return;
+      end
       idle_stream();
       if (frame_error_row[s] >= 0) tracking = 1'b0;
       line_start = cycle + longint'(hblank);
@@ -931,6 +948,10 @@
     if (!row_may_start(s, r)) return 1'b0;
     if (frame_cut[s] == NEVER) return 1'b1;
     if (tuser_cut_beats(s, r) > 0) return 1'b1;
+
+    // the output row of the line that a line error cut is sent whole
+    if (r == frame_error_row[s] - 3) return 1'b1;
+
     source = source_start(s, r);
     return fixed_known && source + fixed_offset < frame_cut[s] - longint'(START_TOLERANCE);
   endfunction
