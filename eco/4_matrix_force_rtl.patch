--- a/rtl/kr_csr.sv
+++ b/rtl/kr_csr.sv
@@ -33,6 +33,8 @@
   output logic [10:0]                    width_reg,
   output logic [10:0]                    height_reg,
   output logic [1:0]                     phase_reg,
+  output logic                           force_reg,
+  output logic [3:0]                     forced_matrix_reg,
   output logic [15:0]                    epsilon_reg,
   output logic [NUM_MATRICES*144-1:0]    staging_coef,
   output logic [(NUM_MATRICES-1)*16-1:0] staging_threshold,
@@ -58,7 +60,7 @@
   localparam logic [7:0] ADDR_DROPPED_COUNT = 8'h09;
 
   localparam logic [15:0] ID_VALUE = 16'h4B52;
-  localparam logic [15:0] VERSION_VALUE = 16'h0200 | 16'(NUM_MATRICES);
+  localparam logic [15:0] VERSION_VALUE = 16'h0300 | 16'(NUM_MATRICES);
 
   localparam logic [7:0] WIDTH_RESET = 8'd160;
   localparam logic [9:0] HEIGHT_RESET = 10'd480;
@@ -175,6 +177,8 @@
   logic [7:0]  width_field;
   logic [9:0]  height_field;
   logic [1:0]  phase;
+  logic        matrix_force;
+  logic [3:0]  forced_matrix;
   logic [15:0] epsilon;
   logic        pending;
   logic [6:0]  status_flags;
@@ -188,6 +192,8 @@
       width_field <= WIDTH_RESET;
       height_field <= HEIGHT_RESET;
       phase <= 2'd0;
+      matrix_force <= 1'b0;
+      forced_matrix <= 4'd0;
       epsilon <= EPSILON_RESET;
     end else if (write_strobe) begin
       if (held_addr == ADDR_WIDTH) begin
@@ -198,6 +204,8 @@
       end
       if (held_addr == ADDR_CONTROL) begin
         phase <= held_wdata[1:0];
+        matrix_force <= held_wdata[2];
+        forced_matrix <= held_wdata[7:4];
       end
       if (held_addr == ADDR_EPSILON) begin
         epsilon <= held_wdata;
@@ -368,7 +376,7 @@
       ADDR_VERSION:     read_value = VERSION_VALUE;
       ADDR_WIDTH:       read_value = {5'd0, width_field, 3'd0};
       ADDR_HEIGHT:      read_value = {5'd0, height_field, 1'b0};
-      ADDR_CONTROL:     read_value = {14'd0, phase};
+      ADDR_CONTROL:     read_value = {8'd0, forced_matrix, 1'b0, matrix_force, phase};
       ADDR_EPSILON:     read_value = epsilon;
       ADDR_COMMIT:      read_value = {15'd0, pending};
       ADDR_STATUS:      read_value = {frame_active, 8'd0, status_flags};
@@ -395,6 +403,8 @@
   assign width_reg = {width_field, 3'd0};
   assign height_reg = {height_field, 1'b0};
   assign phase_reg = phase;
+  assign force_reg = matrix_force;
+  assign forced_matrix_reg = forced_matrix;
   assign epsilon_reg = epsilon;
 
 endmodule
--- a/rtl/kr_stream_in.sv
+++ b/rtl/kr_stream_in.sv
@@ -15,6 +15,8 @@
   input  logic [10:0] width_reg,
   input  logic [10:0] height_reg,
   input  logic [1:0]  phase_reg,
+  input  logic        force_reg,
+  input  logic [3:0]  forced_matrix_reg,
   input  logic [15:0] epsilon_reg,
 
   output logic        row_valid,
@@ -31,6 +33,8 @@
   output logic [10:0] frame_width,
   output logic [10:0] frame_height,
   output logic [1:0]  frame_phase,
+  output logic        frame_force,
+  output logic [3:0]  frame_matrix,
   output logic [15:0] frame_eps,
 
   output logic        error_line_short,
@@ -219,11 +223,15 @@
       frame_width <= 11'd0;
       frame_height <= 11'd0;
       frame_phase <= 2'd0;
+      frame_force <= 1'b0;
+      frame_matrix <= 4'd0;
       frame_eps <= 16'd0;
     end else if (accept) begin
       frame_width <= width_reg;
       frame_height <= height_reg;
       frame_phase <= phase_reg;
+      frame_force <= force_reg;
+      frame_matrix <= forced_matrix_reg;
       frame_eps <= eps_effective;
     end
   end
--- a/rtl/kr_unmix.sv
+++ b/rtl/kr_unmix.sv
@@ -1,7 +1,8 @@
 // Crosstalk unmixing of one pixel per clock. The matrix index counts the thresholds that the local IR/G ratio
 // reaches, found by comparing I_t*256 with threshold*G_t for every threshold at once, and the Bayer site of the
-// pixel picks the matrix row. The row's four coefficients weight R_f, G_t, B_f and I_f, and the sum is rounded
-// and clamped to the 12-bit Bayer sample.
+// pixel picks the matrix row. A frame taken with MATRIX_FORCE set uses matrix MATRIX_INDEX for every pixel instead,
+// or the last matrix for an index past it. The row's four coefficients weight R_f, G_t, B_f and I_f, and the sum
+// is rounded and clamped to the 12-bit Bayer sample.
 
 module kr_unmix #(
   parameter int NUM_MATRICES = 8
@@ -9,6 +10,8 @@
   input  logic                           clk,
   input  logic                           rst_n,
   input  logic [1:0]                     frame_phase,
+  input  logic                           frame_force,
+  input  logic [3:0]                     frame_matrix,
   input  logic [(NUM_MATRICES-1)*16-1:0] thresholds,
   input  logic                           gf_valid,
   input  logic [10:0]                    gf_x,
@@ -38,6 +41,11 @@
   logic                     frame_first;
   logic [1:0]               phase;
   logic [1:0]               frame_phase_held;
+  logic                     frame_force_held;
+  logic [3:0]               frame_matrix_held;
+  logic                     force_stage2;
+  logic [INDEX_BITS-1:0]    forced_stage2;
+  logic [INDEX_BITS-1:0]    forced_matrix;
   logic                     bayer_y;
   logic                     bayer_x;
   logic [UNMIX_LATENCY:1]   valid_delay;
@@ -57,20 +65,29 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_phase_held <= '0;
+      frame_force_held <= 1'b0;
+      frame_matrix_held <= '0;
       valid_delay <= '0;
       first_delay <= '0;
       last_delay <= '0;
       colour_stage1 <= '0;
       colour_stage2 <= '0;
+      force_stage2 <= 1'b0;
+      forced_stage2 <= '0;
     end else begin
       if (frame_first) begin
         frame_phase_held <= frame_phase;
+        frame_force_held <= frame_force;
+        frame_matrix_held <= frame_matrix;
       end
       valid_delay <= {valid_delay[UNMIX_LATENCY-1:1], gf_valid};
       first_delay <= {first_delay[UNMIX_LATENCY-1:1], frame_first};
       last_delay <= {last_delay[UNMIX_LATENCY-1:1], gf_valid & gf_last};
       colour_stage1 <= {bayer_y & bayer_x, bayer_y ^ bayer_x};
       colour_stage2 <= colour_stage1;
+      // The force travels with the pixel from stage 1 to stage 2, as the matrix index does
+      force_stage2 <= frame_force_held;
+      forced_stage2 <= forced_matrix;
     end
   end
 
@@ -126,6 +143,18 @@
     end
   end
 
+  // Forced matrix, the last one for an index past it
+  always_comb begin
+    if (frame_matrix_held > 4'(NUM_MATRICES - 1)) begin
+      forced_matrix = INDEX_BITS'(NUM_MATRICES - 1);
+    end else begin
+      forced_matrix = frame_matrix_held[INDEX_BITS-1:0];
+    end
+  end
+
+  // The force is read at stage 1, a cycle after the frame's first pixel has loaded the held copy, so unlike the
+  // phase it needs no bypass of the held register. It is registered beside the index and selects at stage 3,
+  // where the row read leaves more of the cycle than the ratio count does.
   always_ff @(posedge clk) begin
     matrix_stage2 <= matrix_count;
     pixel_stage2 <= pixel_stage1;
@@ -134,7 +163,7 @@
   // Stage 3: row read in the matrix store
   logic [11:0] pixel_stage3 [4];
 
-  assign sel_matrix = 4'(matrix_stage2);
+  assign sel_matrix = force_stage2 ? 4'(forced_stage2) : 4'(matrix_stage2);
   assign sel_row = colour_stage2;
 
   always_ff @(posedge clk) begin
--- a/rtl/kiowa_rgbir.sv
+++ b/rtl/kiowa_rgbir.sv
@@ -54,6 +54,8 @@
   logic [10:0]                    width_reg;
   logic [10:0]                    height_reg;
   logic [1:0]                     phase_reg;
+  logic                           force_reg;
+  logic [3:0]                     forced_matrix_reg;
   logic [15:0]                    epsilon_reg;
   logic [NUM_MATRICES*144-1:0]    staging_coef;
   logic [(NUM_MATRICES-1)*16-1:0] staging_threshold;
@@ -97,6 +99,8 @@
     .width_reg         (width_reg),
     .height_reg        (height_reg),
     .phase_reg         (phase_reg),
+    .force_reg         (force_reg),
+    .forced_matrix_reg (forced_matrix_reg),
     .epsilon_reg       (epsilon_reg),
     .staging_coef      (staging_coef),
     .staging_threshold (staging_threshold),
@@ -114,6 +118,8 @@
   logic [10:0] frame_width;
   logic [10:0] frame_height;
   logic [1:0]  frame_phase;
+  logic        frame_force;
+  logic [3:0]  frame_matrix;
   logic [15:0] frame_eps;
 
   kr_stream_in u_stream_in (
@@ -126,6 +132,8 @@
     .width_reg         (width_reg),
     .height_reg        (height_reg),
     .phase_reg         (phase_reg),
+    .force_reg         (force_reg),
+    .forced_matrix_reg (forced_matrix_reg),
     .epsilon_reg       (epsilon_reg),
     .row_valid         (row_valid),
     .row_data          (row_data),
@@ -140,6 +148,8 @@
     .frame_width       (frame_width),
     .frame_height      (frame_height),
     .frame_phase       (frame_phase),
+    .frame_force       (frame_force),
+    .frame_matrix      (frame_matrix),
     .frame_eps         (frame_eps),
     .error_line_short  (error_line_short),
     .error_line_long   (error_line_long),
@@ -298,6 +308,8 @@
     .clk               (pix_clk),
     .rst_n             (pix_rst_sync_n),
     .frame_phase       (frame_phase),
+    .frame_force       (frame_force),
+    .frame_matrix      (frame_matrix),
     .thresholds        (thresholds),
     .gf_valid          (gf_valid),
     .gf_x              (gf_x),
