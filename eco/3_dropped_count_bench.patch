--- a/tb/kiowa_rgbir_tb.sv
+++ b/tb/kiowa_rgbir_tb.sv
@@ -1,4 +1,4 @@
-// Kiowa-RGBIR top-level testbench; stimulus and expected output come from tests/cases
+// Kiowa-RGBIR top-level testbench for revision 2; stimulus and expected output come from the regenerated cases
 
 module kiowa_rgbir_tb;
   timeunit 1ns;
@@ -74,7 +74,16 @@
   localparam logic [7:0] COMMIT = 8'h06;
   localparam logic [7:0] STATUS = 8'h07;
   localparam logic [7:0] FRAME_COUNT = 8'h08;
+  localparam logic [7:0] DROPPED_COUNT = 8'h09;
+  localparam logic [7:0] EMPTY_ADDRESS = 8'h0A;
   localparam logic [15:0] ID_VALUE = 16'h4B52;
+  localparam logic [7:0] REVISION = 8'h02;
+  localparam int DROPPED_MAX = 255;
+
+  // STATUS flags
+  localparam logic [15:0] LINE_SHORT = 16'h0001;
+  localparam logic [15:0] FRAME_SHORT = 16'h0008;
+  localparam logic [15:0] FLAGS = 16'h007F;
 
   // bookkeeping limits
   localparam int MAX_FRAMES = 256;
@@ -182,6 +191,7 @@
   longint frame_period [MAX_FRAMES];
   longint frame_cut [MAX_FRAMES];
   bit frame_reset_cut [MAX_FRAMES];
+  longint frame_tuser_cut [MAX_FRAMES];
   int frame_error_row [MAX_FRAMES];
   int frame_error_column [MAX_FRAMES];
   int frame_seen_rows [MAX_FRAMES];
@@ -217,6 +227,9 @@
   realtime last_ack_time;
   longint last_ack_cfg_cycle;
 
+  // frames lost since the last clear or pix reset, as the stream rules give them
+  int dropped_expected;
+
   // messages
 
   function automatic void show_error(string message);
@@ -235,6 +248,10 @@
     if (!finished) $display("%0.1f ns: %s", $realtime, message);
   endfunction
 
+  function automatic void frames_lost(int count);
+    dropped_expected = dropped_expected + count > DROPPED_MAX ? DROPPED_MAX : dropped_expected + count;
+  endfunction
+
   // random numbers, from +seed
 
   function automatic int unsigned random_word();
@@ -296,13 +313,13 @@
   task automatic load_cases();
     string base;
     int handle;
-    base = {"tests/cases/", test_name};
+    base = {"build/eco1/src/tests/cases/", test_name};
     foreach (script[i]) script[i] = '0;
     foreach (raw_pixels[i]) raw_pixels[i] = '0;
     foreach (expected[i]) expected[i] = '0;
     handle = $fopen({base, ".script.hex"}, "r");
     if (handle == 0) begin
-      fail({"missing ", base, ".script.hex; run python3 tests/cases/gen_cases.py"});
+      fail({"missing ", base, ".script.hex; run make eco-sources"});
       finish_run();
     end
     $fclose(handle);
@@ -522,9 +539,14 @@
       case (operation)
         OP_WRITE: begin
           csr_write_register(address, data);
+          if (address == DROPPED_COUNT) dropped_expected = 0;
         end
         OP_READ: begin
           index++;
+          if (address == DROPPED_COUNT && script[index][7:0] == 8'hFF && int'(data[7:0]) != dropped_expected) begin
+            fail($sformatf("script word %0d expects DROPPED_COUNT %0d, the frames driven give %0d", index - 1,
+                           data[7:0], dropped_expected));
+          end
           csr_check(address, data, script[index][15:0], $sformatf("script word %0d", index - 1));
         end
         OP_WAIT: begin
@@ -647,6 +669,7 @@
     frame_period[s] = longint'(field(record, R_WIDTH)) + longint'(field(record, R_HBLANK));
     frame_cut[s] = NEVER;
     frame_reset_cut[s] = 1'b0;
+    frame_tuser_cut[s] = NEVER;
     frame_error_row[s] = -1;
     frame_error_column[s] = 0;
     frame_seen_rows[s] = 0;
@@ -663,6 +686,7 @@
     frame_cut[s] = cycle + 1;
     frame_error_row[s] = y;
     frame_error_column[s] = x;
+    frames_lost(1);
   endfunction
 
   function automatic void row_started(int s, int y);
@@ -685,6 +709,8 @@
     longint line_start;
     bit tracking;
     bit user_beat;
+    bit cut_in_line;
+    bit tuser_follows;
 
     s = frames_driven;
     if (s >= MAX_FRAMES) begin
@@ -699,6 +725,12 @@
     error_param = field(record, R_ERROR_PARAM);
     lines_sent = kind == ERR_FRAME_SHORT ? error_row : lines;
 
+    // With error_param set, a FRAME_SHORT frame is cut in line error_row after error_param beats, by a TUSER on
+    // the next clock. The line ends without TLAST or an idle clock, so it raises no line error.
+    cut_in_line = kind == ERR_FRAME_SHORT && error_param > 0;
+    if (cut_in_line) lines_sent = error_row + 1;
+    tuser_follows = record + 1 < script_frames && field(record + 1, R_KIND) != STRAY;
+
     // start of frame: after the blanking and the register writes it waits for
     if (!first_cycle_after_reset) begin
       wait_until(next_tuser);
@@ -711,9 +743,17 @@
         end
       end
     end
+    // the early TUSER loses the open frame, unless a pix reset already ended it
     if (s > 0 && (frame_kind[s - 1] == ERR_FRAME_SHORT || frame_kind[s - 1] == ERR_BLANKING)) begin
-      if (frame_cut[s - 1] == NEVER) frame_cut[s - 1] = cycle;
+      if (frame_cut[s - 1] == NEVER) begin
+        frame_cut[s - 1] = cycle;
+        frame_tuser_cut[s - 1] = kind == STRAY ? NEVER : cycle;
+        if (kind != STRAY) frames_lost(1);
+      end else begin
+        frame_tuser_cut[s - 1] = NEVER;
+      end
     end
+    if (kind == ERR_CONFIG) frames_lost(1);
 
     open_frame(s, record);
     frames_driven = s + 1;
@@ -729,6 +769,10 @@
       length = width;
       if (kind == ERR_LINE_SHORT && y == error_row) length = error_param + 1;
       if (kind == ERR_LINE_LONG && y == error_row) length = width + error_param;
+      if (cut_in_line && y == error_row) begin
+        length = error_param;
+        if (tuser_follows) frame_tuser_cut[s] = cycle + longint'(length);
+      end
 
       for (int x = 0; x < length; x++) begin
         if (abort_frame) break;
@@ -739,7 +783,14 @@
         user_beat = y == 0 && x == 0 && kind != STRAY;
         if (tracking && x == length - 1 && kind == ERR_LINE_SHORT && y == error_row) line_error(s, y, x);
         if (tracking && x == width - 1 && kind == ERR_LINE_LONG && y == error_row) line_error(s, y, x);
-        drive_beat(pixel(record, y, x), user_beat, x == length - 1);
+        drive_beat(pixel(record, y, x), user_beat, x == length - 1 && !(cut_in_line && y == error_row));
+      end
+
+      // the stream stays valid for the next frame's TUSER
+      if (cut_in_line && y == error_row && !abort_frame) begin
+        trigger_slots(record, 0, lines_sent, 1'b1);
+        next_tuser = cycle;
+        return;
       end
       idle_stream();
       if (frame_error_row[s] >= 0) tracking = 1'b0;
@@ -776,6 +827,7 @@
     end else begin
       next_tuser = cycle + longint'(field(record, R_VBLANK));
     end
+    if ((kind == ERR_FRAME_SHORT || kind == ERR_BLANKING) && tuser_follows) frame_tuser_cut[s] = next_tuser;
   endtask
 
   // output monitor
@@ -804,10 +856,24 @@
     return source >= 0 && source < frame_cut[s];
   endfunction
 
+  // A TUSER ends the source row that is streaming in or being generated, and the output row built from it after
+  // as many beats as that row had taken. The result is that count, or -1 for a row that no TUSER cut. Before the
+  // TUSER comes the planned clock stands in, since the output row can start first.
+  function automatic int tuser_cut_beats(int s, int r);
+    longint source;
+    longint cut;
+    cut = frame_tuser_cut[s];
+    if (cut == NEVER || frame_reset_cut[s] || r >= frame_rows[s]) return -1;
+    source = source_start(s, r);
+    if (source < 0 || source >= cut || cut - source >= longint'(frame_width[s])) return -1;
+    return int'(cut - source);
+  endfunction
+
   function automatic bit row_required(int s, int r);
     longint source;
     if (!row_may_start(s, r)) return 1'b0;
     if (frame_cut[s] == NEVER) return 1'b1;
+    if (tuser_cut_beats(s, r) > 0) return 1'b1;
     source = source_start(s, r);
     return fixed_known && source + fixed_offset < frame_cut[s] - longint'(START_TOLERANCE);
   endfunction
@@ -963,15 +1029,24 @@
     int s;
     int width;
     int index;
+    int cut_beats;
     logic [23:0] wanted;
     s = monitor_frame;
     width = frame_width[s];
+    cut_beats = tuser_cut_beats(s, monitor_row);
+    if (monitor_column == cut_beats) begin
+      fail($sformatf("%s: output row %0d goes on past %0d beats, where a TUSER cut its source row", frame_label(s),
+                     monitor_row, cut_beats));
+    end
     if (m_axis_tuser !== (monitor_row == 0 && monitor_column == 0)) begin
       fail($sformatf("%s: TUSER %0d at row %0d column %0d", frame_label(s), m_axis_tuser, monitor_row, monitor_column));
     end
-    if (m_axis_tlast !== (monitor_column == width - 1)) begin
+    if (m_axis_tlast !== (cut_beats < 0 && monitor_column == width - 1)) begin
       fail($sformatf("%s: TLAST %0d at row %0d column %0d", frame_label(s), m_axis_tlast, monitor_row, monitor_column));
     end
+
+    // the samples of a cut row are not specified
+    if (cut_beats >= 0) return;
     if (!column_known(s, monitor_row, monitor_column)) return;
     index = frame_expect[s] + monitor_row * width + monitor_column;
     wanted = expected[index];
@@ -993,6 +1068,7 @@
 
   function automatic void monitor_beat();
     longint t;
+    int cut_beats;
     t = cycle;
     if (!pix_rst_n) begin
       if (m_axis_tvalid) fail("m_axis_tvalid high during pix_rst_n");
@@ -1002,8 +1078,17 @@
 
     if (!m_axis_tvalid) begin
       if (monitor_in_row && !monitor_skip) begin
-        fail($sformatf("%s: output row %0d broken off at column %0d", frame_label(monitor_frame), monitor_row,
-                       monitor_column));
+        cut_beats = tuser_cut_beats(monitor_frame, monitor_row);
+        if (cut_beats < 0) begin
+          fail($sformatf("%s: output row %0d broken off at column %0d", frame_label(monitor_frame), monitor_row,
+                         monitor_column));
+        end else if (monitor_column < cut_beats) begin
+          fail($sformatf("%s: output row %0d ends after %0d beats, but its source row had %0d when a TUSER cut it",
+                         frame_label(monitor_frame), monitor_row, monitor_column, cut_beats));
+        end else if (monitor_column == cut_beats) begin
+          note($sformatf("%s: output row %0d ends after %0d beats, where a TUSER cut its source row",
+                         frame_label(monitor_frame), monitor_row, cut_beats));
+        end
       end
       monitor_in_row = 1'b0;
       return;
@@ -1053,6 +1138,7 @@
       pix_rst_n = 1'b0;
       pix_resets++;
       cut_open_frames(1'b1);
+      dropped_expected = 0;
     end
     if (cfg) begin
       cfg_rst_n = 1'b0;
@@ -1071,6 +1157,7 @@
   task automatic power_on_reset(real length_ns);
     pix_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
+    dropped_expected = 0;
     #(length_ns);
     pix_rst_n = 1'b1;
     cfg_rst_n = 1'b1;
@@ -1091,7 +1178,7 @@
   task automatic check_version();
     logic [15:0] version;
     csr_read_register(VERSION, version);
-    if (version[15:8] != 8'h01) fail($sformatf("VERSION 0x%04h: version is not 1", version));
+    if (version[15:8] != REVISION) fail($sformatf("VERSION 0x%04h: revision is not %0d", version, REVISION));
     if (int'(version[7:0]) != num_matrices) begin
       fail($sformatf("VERSION gives NUM_MATRICES %0d, the cases assume %0d; regenerate them with %s %0d",
                      version[7:0], num_matrices, "python3 tests/cases/gen_cases.py --num-matrices", version[7:0]));
@@ -1132,12 +1219,18 @@
 
   // tests
 
+  task automatic check_lost_frames(string label);
+    csr_check(DROPPED_COUNT, 16'(dropped_expected), 16'hFFFF, $sformatf("%s, %0d frames lost", label,
+                                                                       dropped_expected));
+  endtask
+
   task automatic test_script();
     power_on_reset(500.0);
     check_version();
     run_initial_operations();
     run_script();
     drain();
+    check_lost_frames("end of run");
   endtask
 
   task automatic test_workload();
@@ -1152,6 +1245,7 @@
       $display("FIGURE pixels_per_clock %0.4f", real'(burst_pixels) / real'(burst_clocks));
     end
     $display("FIGURE latency_clocks %0d", latency_max);
+    check_lost_frames("end of run");
   endtask
 
   // Reset sweep: each reset alone and both together, at the minimum length, asserted in every pix_clk cycle
@@ -1218,11 +1312,12 @@
     label = $sformatf("reset trial %0d (%s, %s, step %0d, %0.0f ns)", trial, mode_name(mode), access_name(write),
                       step, length_ns);
 
-    // known state
+    // known state, and a frame lost for CONFIG
     host_acquire();
     csr_write_register(EPSILON, previous);
-    csr_write_register(WIDTH, 16'h0100);
+    csr_write_register(WIDTH, 16'h0008);
     csr_write_register(CONTROL, 16'h0002);
+    lose_frames(1, 1'b0);
     @(negedge cfg_clk);
 
     // The request is raised ten cfg_clk cycles from now and taken at the next rising edge. The access cycle
@@ -1335,8 +1430,9 @@
       fail($sformatf("%s: EPSILON 0x%04h in the first cycle after the reset, 0x%04h later", label, first_data,
                      result));
     end
-    csr_check(WIDTH, pix ? 16'd1280 : 16'h0100, 16'hFFFF, label);
+    csr_check(WIDTH, pix ? 16'd1280 : 16'h0008, 16'hFFFF, label);
     csr_check(CONTROL, pix ? 16'h0000 : 16'h0002, 16'hFFFF, label);
+    check_lost_frames(label);
     host_release();
 
     if (!acknowledged) begin
@@ -1446,7 +1542,7 @@
 
   task automatic check_reset_values(string label);
     csr_check(ID, ID_VALUE, 16'hFFFF, label);
-    csr_check(VERSION, 16'h0100 + 16'(num_matrices), 16'hFFFF, label);
+    csr_check(VERSION, {REVISION, 8'(num_matrices)}, 16'hFFFF, label);
     csr_check(WIDTH, 16'd1280, 16'hFFFF, label);
     csr_check(HEIGHT, 16'd960, 16'hFFFF, label);
     csr_check(CONTROL, 16'd0, 16'hFFFF, label);
@@ -1454,6 +1550,7 @@
     csr_check(COMMIT, 16'd0, 16'hFFFF, label);
     csr_check(STATUS, 16'd0, 16'hFFFF, label);
     csr_check(FRAME_COUNT, 16'd0, 16'hFFFF, label);
+    csr_check(DROPPED_COUNT, 16'd0, 16'hFFFF, label);
     csr_check(8'h10, 16'hFFFF, 16'hFFFF, label);
     csr_check(8'h20, 16'd1024, 16'hFFFF, label);
     csr_check(8'h21, 16'd0, 16'hFFFF, label);
@@ -1520,6 +1617,7 @@
     end
     check_reset_values("after the last hold trial");
     test_mode_trial();
+    dropped_count_trials();
   endtask
 
   // With test_mode at 1 the reset pins reach the flops directly; each reset still clears its own side.
@@ -1542,6 +1640,192 @@
     host_release();
   endtask
 
+  // Dropped frames
+
+  // TUSER beats on an idle stream, each losing its own frame: for CONFIG while WIDTH or HEIGHT is out of range,
+  // or for LINE_SHORT with TLAST when the geometry is valid
+  task automatic lose_frames(int count, bit last);
+    @(negedge pix_clk);
+    repeat (count) drive_beat(12'(random_word()), 1'b1, last);
+    idle_stream();
+    frames_lost(count);
+    wait_cycles(4);
+  endtask
+
+  // Races of a register access against a loss. The request is raised RACE_CFG_CYCLES after the race is planned,
+  // which leaves time for a line of an open frame before the beat. The line starts RACE_LINE_START clocks before
+  // the beat, so its horizontal blanking is legal.
+  localparam int RACE_CFG_CYCLES = 24;
+  localparam int RACE_LINE_START = 64;
+  localparam int RACE_WIDTH = 16;
+  localparam int RACE_OFFSETS = 7;
+
+  // One access whose access cycle ends `offset` pix_clk edges after the edge that registers a TUSER beat with
+  // TLAST. On a closed stream the beat loses its own frame (LINE_SHORT). With `after_line` it comes one line into a
+  // valid frame, and loses that frame too (FRAME_SHORT). WIDTH must hold RACE_WIDTH.
+  task automatic loss_race(bit write, logic [7:0] address, logic [15:0] write_data, int offset, bit after_line,
+                           output logic [15:0] data);
+    realtime taken;
+    longint beat_edge;
+    bit acknowledged;
+    @(negedge cfg_clk);
+    taken = $realtime + (real'(RACE_CFG_CYCLES) + 0.5) * CFG_PERIOD_NS;
+    beat_edge = access_edge(taken) - longint'(offset);
+    if (beat_edge - longint'(RACE_LINE_START) <= cycle + 1) fail("loss race planned too late for its line");
+    fork
+      begin
+        if (after_line) begin
+          wait_until(beat_edge - longint'(RACE_LINE_START) - 1);
+          for (int x = 0; x < RACE_WIDTH; x++) drive_beat(12'(random_word()), x == 0, x == RACE_WIDTH - 1);
+          idle_stream();
+        end
+        wait_until(beat_edge - 1);
+        drive_beat(12'(random_word()), 1'b1, 1'b1);
+        idle_stream();
+      end
+      begin
+        repeat (RACE_CFG_CYCLES) @(negedge cfg_clk);
+        csr_transfer(write, address, write_data, 1'b1, data, acknowledged);
+        if (!acknowledged) fail($sformatf("%s of 0x%02h in a loss race not acknowledged", access_name(write), address));
+      end
+    join
+    wait_cycles(4);
+  endtask
+
+  // A read right after a reset ends, in the first cfg_clk cycle
+  task automatic dropped_after_reset(bit pix, bit cfg, string label);
+    logic [15:0] data;
+    bit acknowledged;
+    @(negedge cfg_clk);
+    #(random_fraction() * CFG_PERIOD_NS);
+    pulse_resets(pix, cfg, RESET_NS);
+    csr_transfer(1'b0, DROPPED_COUNT, 16'h0000, 1'b1, data, acknowledged);
+    if (!acknowledged) begin
+      fail($sformatf("%s: read of DROPPED_COUNT not acknowledged", label));
+    end else if (data !== 16'(dropped_expected)) begin
+      fail($sformatf("%s: DROPPED_COUNT reads 0x%04h in the first cycle after the reset, expected 0x%04h", label, data,
+                     dropped_expected));
+    end
+  endtask
+
+  // STATUS reads place the edge that sets the flags of a loss, which is the edge that counts it. Reads and clears
+  // of DROPPED_COUNT then meet losses of one and two frames before, at and after that edge, two losses meet the
+  // saturation at 254 and 255, and each reset acts alone.
+  task automatic dropped_count_trials();
+    logic [15:0] data;
+    logic [15:0] flags;
+    int loss_offset [2];
+    int first_seen;
+    int count_before;
+    int lost;
+    bit seen;
+    string label;
+
+    host_acquire();
+    csr_write_register(WIDTH, 16'(RACE_WIDTH));
+    csr_write_register(STATUS, FLAGS);
+    csr_write_register(DROPPED_COUNT, 16'hFFFF);
+    dropped_expected = 0;
+    check_lost_frames("cleared before the loss races");
+
+    // the loss edge, from the first STATUS read that shows the flags
+    for (int after_line = 0; after_line < 2; after_line++) begin
+      lost = after_line + 1;
+      flags = after_line == 1 ? (FRAME_SHORT | LINE_SHORT) : LINE_SHORT;
+      first_seen = RACE_OFFSETS;
+      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+        label = $sformatf("STATUS read %0d edges after a TUSER beat that loses %0d frames", offset, lost);
+        csr_write_register(STATUS, FLAGS);
+        loss_race(1'b0, STATUS, 16'h0000, offset, after_line[0], data);
+        frames_lost(lost);
+        if ((data & flags) != 16'h0000 && (data & flags) != flags) begin
+          fail($sformatf("%s: flags 0x%04h, but one TUSER sets 0x%04h at one edge", label, data & FLAGS, flags));
+        end
+        seen = (data & flags) == flags;
+        if (seen && first_seen == RACE_OFFSETS) first_seen = offset;
+        if (!seen && first_seen < offset) begin
+          fail($sformatf("%s: flags 0x%04h after an earlier read showed them", label, data & FLAGS));
+        end
+        csr_check(STATUS, flags, FLAGS, label);
+        check_lost_frames(label);
+      end
+      loss_offset[after_line] = first_seen - 1;
+      if (first_seen == 0 || first_seen == RACE_OFFSETS) begin
+        fail($sformatf("a TUSER beat that loses %0d frames sets its flags outside the swept edges", lost));
+        loss_offset[after_line] = 0;
+      end
+      note($sformatf("a TUSER beat that loses %0d frames is counted %0d edges after the edge that registers it", lost,
+                     loss_offset[after_line]));
+    end
+
+    // a read returns the count before the loss up to the loss edge, and the new count after it
+    for (int after_line = 0; after_line < 2; after_line++) begin
+      lost = after_line + 1;
+      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+        label = $sformatf("DROPPED_COUNT read %0d edges after a TUSER beat that loses %0d frames", offset, lost);
+        count_before = dropped_expected;
+        loss_race(1'b0, DROPPED_COUNT, 16'h0000, offset, after_line[0], data);
+        frames_lost(lost);
+        if (data !== 16'(offset <= loss_offset[after_line] ? count_before : dropped_expected)) begin
+          fail($sformatf("%s: reads %0d, expected %0d (loss edge at offset %0d)", label, data,
+                         offset <= loss_offset[after_line] ? count_before : dropped_expected, loss_offset[after_line]));
+        end
+        check_lost_frames(label);
+      end
+    end
+
+    // a clear up to the loss edge is followed by the count of the loss; a later one leaves 0
+    for (int after_line = 0; after_line < 2; after_line++) begin
+      lost = after_line + 1;
+      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+        label = $sformatf("DROPPED_COUNT clear %0d edges after a TUSER beat that loses %0d frames", offset, lost);
+        lose_frames(1, 1'b1);
+        loss_race(1'b1, DROPPED_COUNT, 16'(random_word()), offset, after_line[0], data);
+        dropped_expected = offset <= loss_offset[after_line] ? lost : 0;
+        check_lost_frames(label);
+      end
+    end
+
+    // saturation: two losses at 254 and at 255, one at 255
+    csr_write_register(WIDTH, 16'h0008);
+    csr_write_register(DROPPED_COUNT, 16'h0000);
+    dropped_expected = 0;
+    lose_frames(DROPPED_MAX - 1, 1'b0);
+    check_lost_frames("a TUSER beat on each of 254 clocks, each ignored for CONFIG");
+    csr_write_register(WIDTH, 16'(RACE_WIDTH));
+    loss_race(1'b0, DROPPED_COUNT, 16'h0000, loss_offset[1], 1'b1, data);
+    if (data !== 16'd254) fail($sformatf("DROPPED_COUNT read at the edge of two losses at 254: %0d", data));
+    frames_lost(2);
+    check_lost_frames("two losses in one cycle at 254");
+    loss_race(1'b0, DROPPED_COUNT, 16'h0000, loss_offset[1] + 1, 1'b1, data);
+    if (data !== 16'd255) fail($sformatf("DROPPED_COUNT read just after two losses at 255: %0d", data));
+    frames_lost(2);
+    check_lost_frames("two losses in one cycle at 255");
+    lose_frames(1, 1'b1);
+    check_lost_frames("one loss at 255");
+
+    // a clear at the edge of two losses, from the saturated count
+    loss_race(1'b1, DROPPED_COUNT, 16'h00FF, loss_offset[1], 1'b1, data);
+    dropped_expected = 2;
+    check_lost_frames("clear from 255 at the edge of two losses");
+
+    // one loss at 254
+    csr_write_register(WIDTH, 16'h0008);
+    lose_frames(DROPPED_MAX - 3, 1'b0);
+    check_lost_frames("252 more TUSER beats ignored for CONFIG");
+    lose_frames(1, 1'b0);
+    check_lost_frames("one loss at 254");
+
+    // cfg_rst_n alone keeps the count, pix_rst_n alone and both resets clear it
+    dropped_after_reset(1'b0, 1'b1, "cfg_rst_n alone");
+    dropped_after_reset(1'b1, 1'b0, "pix_rst_n alone");
+    lose_frames(3, 1'b1);
+    check_lost_frames("three frames lost after pix_rst_n");
+    dropped_after_reset(1'b0, 1'b1, "cfg_rst_n alone, count of 3");
+    dropped_after_reset(1'b1, 1'b1, "both resets");
+    host_release();
+  endtask
+
   // Register traffic beside the stream, checked where no reset came in between.
   bit traffic_on;
 
@@ -1563,15 +1847,16 @@
         end
         1: begin
           csr_transfer(1'b0, VERSION, 16'h0000, 1'b0, data, acknowledged);
-          if (acknowledged && data != 16'h0100 + 16'(num_matrices)) fail($sformatf("traffic: VERSION 0x%04h", data));
+          if (acknowledged && data != {REVISION, 8'(num_matrices)}) fail($sformatf("traffic: VERSION 0x%04h", data));
         end
         // A staging register would withdraw the run's commits, so the writes go to an empty address
         default: begin
           value = 16'(random_word());
-          csr_transfer(1'b1, 8'h09, value, 1'b0, data, acknowledged);
-          csr_transfer(1'b0, 8'h09, 16'h0000, 1'b0, data, acknowledged);
+          csr_transfer(1'b1, EMPTY_ADDRESS, value, 1'b0, data, acknowledged);
+          csr_transfer(1'b0, EMPTY_ADDRESS, 16'h0000, 1'b0, data, acknowledged);
           if (acknowledged && data != 16'h0000) begin
-            fail($sformatf("traffic: empty address 0x09 reads 0x%04h after writing 0x%04h", data, value));
+            fail($sformatf("traffic: empty address 0x%02h reads 0x%04h after writing 0x%04h", EMPTY_ADDRESS, data,
+                           value));
           end
         end
       endcase
@@ -1595,6 +1880,7 @@
       csr_transfer(1'b0, ID, 16'h0000, 1'b1, data, acknowledged);
       if (!acknowledged || data != ID_VALUE) fail($sformatf("ID reads 0x%04h after cfg_rst_n", data));
     end
+    check_lost_frames(pix ? "after pix_rst_n in mid-traffic" : "after cfg_rst_n in mid-traffic");
     host_release();
     note(first ? "register read in the first cycle after the reset" : "register read after the pending transfer");
   endtask
@@ -1664,6 +1950,7 @@
   task automatic check_end_of_run();
     csr_check(ID, ID_VALUE, 16'hFFFF, "end of run");
     csr_check(STATUS, 16'h0000, 16'h007F, "end of run");
+    check_lost_frames("end of run");
   endtask
 
   // main
@@ -1701,6 +1988,7 @@
     last_ack_time = 0;
     last_ack_cfg_cycle = 0;
     traffic_on = 1'b0;
+    dropped_expected = 0;
 
     pix_clk = 1'b0;
     cfg_clk = 1'b0;
