--- a/rtl/kr_csr.sv
+++ b/rtl/kr_csr.sv
@@ -55,9 +55,10 @@
   localparam logic [7:0] ADDR_COMMIT = 8'h06;
   localparam logic [7:0] ADDR_STATUS = 8'h07;
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
+  localparam logic [7:0] ADDR_DROPPED_COUNT = 8'h09;
 
   localparam logic [15:0] ID_VALUE = 16'h4B52;
-  localparam logic [15:0] VERSION_VALUE = 16'h0100 | 16'(NUM_MATRICES);
+  localparam logic [15:0] VERSION_VALUE = 16'h0200 | 16'(NUM_MATRICES);
 
   localparam logic [7:0] WIDTH_RESET = 8'd160;
   localparam logic [9:0] HEIGHT_RESET = 10'd480;
@@ -180,6 +181,7 @@
   logic [6:0]  status_clear;
   logic [6:0]  error_flags;
   logic [15:0] frame_count;
+  logic [7:0]  dropped_count;
 
   always_ff @(posedge pix_clk or negedge pix_rst_n) begin
     if (!pix_rst_n) begin
@@ -257,6 +259,31 @@
     end
   end
 
+  // Lost frames. A line error or CONFIG loses the frame being received or started at the TUSER, and FRAME_SHORT
+  // or BLANKING the one before that TUSER. The stream input raises at most one error of each group in a cycle,
+  // so a cycle loses at most two frames. A loss in the cycle of a clear is counted after the clear.
+  logic       dropped_clear;
+  logic       lost_current;
+  logic       lost_previous;
+  logic [7:0] dropped_base;
+  logic [8:0] dropped_sum;
+
+  assign dropped_clear = write_strobe && held_addr == ADDR_DROPPED_COUNT;
+  assign lost_current = error_line_short | error_line_long | error_gap | error_config;
+  assign lost_previous = error_frame_short | error_blanking;
+  assign dropped_base = dropped_clear ? 8'd0 : dropped_count;
+  assign dropped_sum = {1'b0, dropped_base} + 9'(lost_current) + 9'(lost_previous);
+
+  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
+    if (!pix_rst_n) begin
+      dropped_count <= '0;
+    end else if (dropped_sum[8]) begin
+      dropped_count <= 8'hFF;
+    end else begin
+      dropped_count <= dropped_sum[7:0];
+    end
+  end
+
   // Staging thresholds
   for (genvar j = 0; j < NUM_THRESHOLDS; j++) begin : g_threshold
     logic [15:0] value;
@@ -346,6 +373,7 @@
       ADDR_COMMIT:      read_value = {15'd0, pending};
       ADDR_STATUS:      read_value = {frame_active, 8'd0, status_flags};
       ADDR_FRAME_COUNT: read_value = frame_count;
+      ADDR_DROPPED_COUNT: read_value = {8'd0, dropped_count};
       default: begin
         if (select_threshold) begin
           read_value = threshold_read;
