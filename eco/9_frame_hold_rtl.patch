--- a/rtl/kiowa_rgbir.sv
+++ b/rtl/kiowa_rgbir.sv
@@ -296,6 +296,25 @@
     .row_coef          (row_coef)
   );
 
+  // The unmixing stage reads the frame's phase and forced matrix from its first pixel on. A copy taken with the
+  // first column of output row 0 keeps them for that row too, since the stream input loads the next frame's
+  // values at that frame's start edge, which can come before this frame's row 0 leaves the guided filter.
+  logic [1:0]  unmix_phase;
+  logic        unmix_force;
+  logic [3:0]  unmix_matrix;
+
+  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
+    if (!pix_rst_sync_n) begin
+      unmix_phase <= 2'd0;
+      unmix_force <= 1'b0;
+      unmix_matrix <= 4'd0;
+    end else if (col_valid & col_first & (col_y == 11'd0)) begin
+      unmix_phase <= frame_phase;
+      unmix_force <= frame_force;
+      unmix_matrix <= frame_matrix;
+    end
+  end
+
   logic        un_valid;
   logic        un_first_of_frame;
   logic        un_last;
@@ -307,9 +326,9 @@
   ) u_unmix (
     .clk               (pix_clk),
     .rst_n             (pix_rst_sync_n),
-    .frame_phase       (frame_phase),
-    .frame_force       (frame_force),
-    .frame_matrix      (frame_matrix),
+    .frame_phase       (unmix_phase),
+    .frame_force       (unmix_force),
+    .frame_matrix      (unmix_matrix),
     .thresholds        (thresholds),
     .gf_valid          (gf_valid),
     .gf_x              (gf_x),
--- a/rtl/kr_guided_filter.sv
+++ b/rtl/kr_guided_filter.sv
@@ -616,9 +616,12 @@
   logic [36:0]        den_top;
   logic               den_flat;
 
-  // The frame's epsilon holds for the whole frame, so it takes two register stages
+  // Each row takes epsilon with its first column and holds it to its last pair. The stream input loads the
+  // next frame's value at that frame's start edge, while the last rows of this frame can still be here.
   always_ff @(posedge clk) begin
-    epsilon <= frame_eps;
+    if (col_valid & col_first) begin
+      epsilon <= frame_eps;
+    end
     epsilon_36 <= {1'b0, epsilon, 5'd0} + {4'd0, epsilon, 2'd0};
   end
 
