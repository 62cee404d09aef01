--- a/tb/kiowa_rgbir_tb.sv
+++ b/tb/kiowa_rgbir_tb.sv
@@ -1,4 +1,4 @@
-// Kiowa-RGBIR top-level testbench for revision 2; stimulus and expected output come from the regenerated cases
+// Kiowa-RGBIR top-level testbench for revision 3; stimulus and expected output come from the regenerated cases
 
 module kiowa_rgbir_tb;
   timeunit 1ns;
@@ -63,6 +63,7 @@
   localparam int OP_READ = 2;
   localparam int OP_WAIT = 3;
   localparam int OP_ACTIVE = 4;
+  localparam int OP_TIMED_WRITE = 5;
 
   // registers
   localparam logic [7:0] ID = 8'h00;
@@ -77,7 +78,7 @@
   localparam logic [7:0] DROPPED_COUNT = 8'h09;
   localparam logic [7:0] EMPTY_ADDRESS = 8'h0A;
   localparam logic [15:0] ID_VALUE = 16'h4B52;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam int DROPPED_MAX = 255;
 
   // STATUS flags
@@ -85,6 +86,10 @@
   localparam logic [15:0] FRAME_SHORT = 16'h0008;
   localparam logic [15:0] FLAGS = 16'h007F;
 
+  // CONTROL fields
+  localparam logic [15:0] MATRIX_FORCE = 16'h0004;
+  localparam int MATRIX_INDEX_SHIFT = 4;
+
   // bookkeeping limits
   localparam int MAX_FRAMES = 256;
   localparam int MAX_ROWS = 64;
@@ -199,6 +204,8 @@
   int frame_mismatches [MAX_FRAMES];
   int frame_alternative_mismatches [MAX_FRAMES];
   bit frame_closed [MAX_FRAMES];
+  longint frame_timed_access [MAX_FRAMES];
+  longint frame_timed_edge [MAX_FRAMES];
 
   // stream driver
   longint next_tuser;
@@ -230,6 +237,11 @@
   // frames lost since the last clear or pix reset, as the stream rules give them
   int dropped_expected;
 
+  // a timed register write against the TUSER of frame timed_frame, which is held back to edge timed_edge
+  int timed_frame;
+  longint timed_edge;
+  longint timed_access;
+
   // messages
 
   function automatic void show_error(string message);
@@ -313,13 +325,13 @@
   task automatic load_cases();
     string base;
     int handle;
-    base = {"build/eco1/src/tests/cases/", test_name};
+    base = {"build/eco2/src/tests/cases/", test_name};
     foreach (script[i]) script[i] = '0;
     foreach (raw_pixels[i]) raw_pixels[i] = '0;
     foreach (expected[i]) expected[i] = '0;
     handle = $fopen({base, ".script.hex"}, "r");
     if (handle == 0) begin
-      fail({"missing ", base, ".script.hex; run make eco-sources"});
+      fail({"missing ", base, ".script.hex; run make eco2-sources"});
       finish_run();
     end
     $fclose(handle);
@@ -513,6 +525,38 @@
     end
   endtask
 
+  // A write whose access cycle ends `offset` edges after the edge that registers the next frame's TUSER. That
+  // TUSER is held back to the edge that the write's timing gives, and never comes before edge `earliest`. The
+  // request is planned TIMED_LEAD cfg_clk cycles ahead on an idle port.
+  localparam int TIMED_LEAD = 4;
+
+  task automatic timed_write(logic [7:0] address, logic [15:0] data, longint earliest, int offset);
+    realtime taken;
+    logic [15:0] unused;
+    bit acknowledged;
+    int s;
+    s = frames_driven;
+    @(negedge cfg_clk);
+    while (1) begin
+      taken = $realtime + (real'(TIMED_LEAD) + 0.5) * CFG_PERIOD_NS;
+      if (access_edge(taken) - longint'(offset) >= earliest
+          && taken - 0.5 * CFG_PERIOD_NS - last_ack_time >= 6.0 * CFG_PERIOD_NS) begin
+        break;
+      end
+      @(negedge cfg_clk);
+    end
+    if (frames_driven != s) begin
+      fail($sformatf("timed write of 0x%02h planned after the TUSER of frame %0d", address, s));
+      return;
+    end
+    timed_frame = s;
+    timed_access = access_edge(taken);
+    timed_edge = timed_access - longint'(offset);
+    repeat (TIMED_LEAD) @(negedge cfg_clk);
+    csr_transfer(1'b1, address, data, 1'b1, unused, acknowledged);
+    if (!acknowledged) fail($sformatf("timed write of 0x%02h not acknowledged", address));
+  endtask
+
   // csr_ack only answers a transfer, csr_rdata is 0 without it, and both are low during cfg_rst_n
   task automatic csr_watch();
     forever begin
@@ -557,6 +601,11 @@
           read_frame_active(trigger_edge + longint'(word(index - 1) & 32'h00FF_FFFF),
                             trigger_edge + longint'(word(index)));
         end
+        OP_TIMED_WRITE: begin
+          index++;
+          timed_write(address, data, trigger_edge + longint'(word(index) & 32'h00FF_FFFF),
+                      int'($signed(script[index][31:24])));
+        end
         default: begin
           fail($sformatf("script word %0d: unknown operation %0d", index, operation));
           return;
@@ -677,6 +726,8 @@
     frame_mismatches[s] = 0;
     frame_alternative_mismatches[s] = 0;
     frame_closed[s] = 1'b0;
+    frame_timed_access[s] = NEVER;
+    frame_timed_edge[s] = NEVER;
     for (int y = 0; y < MAX_ROWS; y++) frame_row_start[s][y] = -1;
     if (kind == ERR_CONFIG || kind == STRAY) frame_rows[s] = 0;
   endfunction
@@ -742,6 +793,7 @@
                          cycle - next_tuser));
         end
       end
+      if (timed_frame == s) wait_until(timed_edge - 1);
     end
     // the early TUSER loses the open frame, unless a pix reset already ended it
     if (s > 0 && (frame_kind[s - 1] == ERR_FRAME_SHORT || frame_kind[s - 1] == ERR_BLANKING)) begin
@@ -756,6 +808,11 @@
     if (kind == ERR_CONFIG) frames_lost(1);
 
     open_frame(s, record);
+    if (timed_frame == s) begin
+      frame_timed_access[s] = timed_access;
+      frame_timed_edge[s] = timed_edge;
+      timed_frame = -1;
+    end
     frames_driven = s + 1;
     abort_frame = 1'b0;
     tracking = kind != STRAY;
@@ -928,10 +985,38 @@
                        frame_label(s), frame_alternative_mismatches[s], frame_mismatches[s]));
       end
     end
+    if (frame_timed_access[s] != NEVER) check_timed_write(s);
     if (frame_rows[s] > 0 || frame_seen_rows[s] > 0) frames_checked++;
     note($sformatf("%s: %0d of %0d rows out, %s", frame_label(s), frame_seen_rows[s], frame_rows[s], outcome));
   endfunction
 
+  // A timed write whose access cycle ends at or before the edge that registers TUSER is used by the frame; one
+  // that ends at the frame start edge or later is used from the next frame
+  function automatic void check_timed_write(int s);
+    longint user_edge;
+    longint offset;
+    bit used;
+    string outcome;
+    user_edge = frame_row_start[s][0] + 1;
+    offset = frame_timed_access[s] - user_edge;
+    used = offset <= 0;
+    outcome = used ? "used by the frame" : "left to the next frame";
+    if (user_edge != frame_timed_edge[s]) begin
+      fail($sformatf("%s: TUSER registered at edge %0d, the timed write planned it at %0d", frame_label(s), user_edge,
+                     frame_timed_edge[s]));
+    end else if (frame_rows[s] == 0 || frame_seen_rows[s] == 0) begin
+      fail($sformatf("%s: no output to show the timed write", frame_label(s)));
+    end else if (frame_mismatches[s] != 0 && frame_alternative_mismatches[s] != 0) begin
+      note($sformatf("%s: matches neither outcome of the timed write", frame_label(s)));
+    end else if (used != (frame_mismatches[s] == 0)) begin
+      fail($sformatf("%s: the write whose access cycle ends %0d edges after the TUSER edge must be %s", frame_label(s),
+                     offset, outcome));
+    end else begin
+      note($sformatf("%s: the write whose access cycle ends %0d edges after the TUSER edge is %s", frame_label(s),
+                     offset, outcome));
+    end
+  endfunction
+
   // the frame that an output beat with TUSER starts
   function automatic int frame_for_start(longint t);
     int first;
@@ -1129,6 +1214,7 @@
     wait_until(last + (fixed_known ? fixed_offset : 0) + 3000);
     while (monitor_in_row) @(negedge pix_clk);
     for (int s = 0; s < frames_driven; s++) close_frame(s);
+    if (timed_frame >= 0) fail($sformatf("timed write planned for frame %0d, which never started", timed_frame));
   endtask
 
   // resets
@@ -1287,6 +1373,7 @@
     logic [15:0] result;
     logic [15:0] wanted;
     logic [15:0] first_data;
+    logic [15:0] control;
     bit acknowledged;
     bit first_read;
     bit pix;
@@ -1309,6 +1396,7 @@
     cfg = mode != MODE_PIX;
     previous = 16'h1000 + 16'(trial * 7);
     value = 16'h8000 + 16'(trial * 13);
+    control = 16'h0002 | MATRIX_FORCE | 16'(trial % 16) << MATRIX_INDEX_SHIFT;
     label = $sformatf("reset trial %0d (%s, %s, step %0d, %0.0f ns)", trial, mode_name(mode), access_name(write),
                       step, length_ns);
 
@@ -1316,7 +1404,7 @@
     host_acquire();
     csr_write_register(EPSILON, previous);
     csr_write_register(WIDTH, 16'h0008);
-    csr_write_register(CONTROL, 16'h0002);
+    csr_write_register(CONTROL, control);
     lose_frames(1, 1'b0);
     @(negedge cfg_clk);
 
@@ -1431,7 +1519,7 @@
                      result));
     end
     csr_check(WIDTH, pix ? 16'd1280 : 16'h0008, 16'hFFFF, label);
-    csr_check(CONTROL, pix ? 16'h0000 : 16'h0002, 16'hFFFF, label);
+    csr_check(CONTROL, pix ? 16'h0000 : control, 16'hFFFF, label);
     check_lost_frames(label);
     host_release();
 
@@ -1989,6 +2077,7 @@
     last_ack_cfg_cycle = 0;
     traffic_on = 1'b0;
     dropped_expected = 0;
+    timed_frame = -1;
 
     pix_clk = 1'b0;
     cfg_clk = 1'b0;
