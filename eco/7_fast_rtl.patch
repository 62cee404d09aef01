Speed grade (kiowa_rgbir_fast) pipeline changes on revision 3, applied after the eco/1_ to eco/6_ patches and
eco/9_frame_hold_rtl.patch by make fast-sources. The grade's plan (section Pipeline changes) gives each change
and the trial path it answers:
- kr_tentative: pair sums beside the window, loaded with it, and the green average in two halves (latency kept);
- kr_unmix: the ratio test in an equal form with shorter products, and the products in 6-bit coefficient halves
  (latency kept);
- kr_guided_filter: the coefficient products over three stages (one clock more), the variance excess ahead of the
  denominator, radix-4 residual and scale products, the SRAM address stepped from a registered pair base, and the
  reciprocal's first remainder loaded a cycle earlier.

--- a/rtl/kr_tentative.sv
+++ b/rtl/kr_tentative.sv
@@ -77,11 +77,29 @@
     return magnitude(dy) - 3;
   endfunction
 
+  // Pairs that tentative G on the diamond needs
+  function automatic logic pair_used(input int a, input int b);
+    return (magnitude(a) + magnitude(b) <= 2) || (magnitude(a - 1) + magnitude(b - 1) <= 2);
+  endfunction
+
   function automatic logic [11:0] average_four(input logic [11:0] first, input logic [11:0] second,
                                                input logic [11:0] third, input logic [11:0] fourth);
     return 12'((14'(first) + 14'(second) + 14'(third) + 14'(fourth) + 14'd2) >> 2);
   endfunction
 
+  // Rounded average of the four samples in two pair sums. The low seven bits are added apart from the high six,
+  // and their carry picks the high sum with or without one. The sum is written out in halves because synthesis
+  // otherwise builds a whole-word sum as a ripple wherever its estimate allows, and keeps little margin for layout.
+  function automatic logic [11:0] average_pairs(input logic [12:0] first, input logic [12:0] second);
+    logic [5:0] low;
+    logic [6:0] high;
+    logic [6:0] high_carry;
+    low = 6'((8'(first[6:0]) + 8'(second[6:0])) >> 2);
+    high = 7'(first[12:7]) + 7'(second[12:7]);
+    high_carry = 7'(first[12:7]) + 7'(second[12:7]) + 7'd1;
+    return {low[5] ? high_carry : high, low[4:0]};
+  endfunction
+
   function automatic logic [11:0] average_two(input logic [11:0] first, input logic [11:0] second);
     return 12'((13'(first) + 13'(second) + 13'd1) >> 1);
   endfunction
@@ -164,17 +182,53 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic [11:0] window_next [-3:3][-4:3];
+
+  always_comb begin
     for (int dy = -3; dy <= 3; dy++) begin
-      window[dy][3] <= entering[dy];
+      window_next[dy][3] = entering[dy];
       for (int dx = -4; dx <= 2; dx++) begin
+        window_next[dy][dx] = '0;
         if (dx >= leftmost(dy)) begin
           if (load_left && dx == -3) begin
-            window[dy][dx] <= column_in[dy];
+            window_next[dy][dx] = column_in[dy];
           end else if (load_left && dx < 0) begin
-            window[dy][dx] <= window[dy][1-dx];
+            window_next[dy][dx] = window[dy][1-dx];
+          end else begin
+            window_next[dy][dx] = window[dy][dx+1];
+          end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int dy = -3; dy <= 3; dy++) begin
+      for (int dx = -4; dx <= 3; dx++) begin
+        if (dx >= leftmost(dy)) begin
+          window[dy][dx] <= window_next[dy][dx];
+        end
+      end
+    end
+  end
+
+  // Stage 0: pair sums of tentative G beside the window
+  // This takes the first adder level of tentative G off the window -> green_stage1 path. Each pair is
+  // registered with the window and holds pair[a][b] = window[a-1][b] + window[a][b-1] + 1, half the rounding of
+  // the average, so that tentative G at (dy, dx) adds pair[dy][dx] and pair[dy+1][dx+1]. A pair whose two
+  // elements shift within columns 0 to +3 takes the pair one column to its right. Every other pair is added from
+  // the window's next elements, so the mirror reload at a row start and the mirrored columns after a row's end
+  // reach the pairs exactly as they reach the window.
+  logic [12:0] pair [-2:3][-2:3];
+
+  always_ff @(posedge clk) begin
+    for (int a = -2; a <= 3; a++) begin
+      for (int b = -2; b <= 3; b++) begin
+        if (pair_used(a, b)) begin
+          if (b >= 1 && pair_used(a, b + 1)) begin
+            pair[a][b] <= pair[a][b+1];
           end else begin
-            window[dy][dx] <= window[dy][dx+1];
+            pair[a][b] <= 13'(window_next[a-1][b]) + 13'(window_next[a][b-1]) + 13'd1;
           end
         end
       end
@@ -204,7 +258,7 @@
       for (int dx = -2; dx <= 2; dx++) begin
         green[dy][dx] = '0;
         if (magnitude(dy) + magnitude(dx) <= 2) begin
-          green[dy][dx] = average_four(window[dy-1][dx], window[dy+1][dx], window[dy][dx-1], window[dy][dx+1]);
+          green[dy][dx] = average_pairs(pair[dy][dx], pair[dy+1][dx+1]);
         end
       end
     end
--- a/rtl/kr_unmix.sv
+++ b/rtl/kr_unmix.sv
@@ -95,31 +95,32 @@
   assign un_first_of_frame = first_delay[UNMIX_LATENCY];
   assign un_last = last_delay[UNMIX_LATENCY];
 
-  // Stage 1: threshold times G_t in two halves
-  // With threshold = 256*high + low, I*256 >= threshold*G holds exactly when I >= high*G + ceil(low*G / 256).
-  // The product high*G is held at 4096 at most, which no I reaches.
-  logic [19:0] low_product [NUM_THRESHOLDS];
-  logic [19:0] high_product [NUM_THRESHOLDS];
-  logic [11:0] low_quotient_stage1 [NUM_THRESHOLDS];
-  logic        low_remainder_stage1 [NUM_THRESHOLDS];
-  logic [12:0] high_product_stage1 [NUM_THRESHOLDS];
-  logic [11:0] ir_tentative_stage1;
+  // Stage 1: threshold times G_t
+  // With threshold = 256*high + low, I*256 >= threshold*G holds exactly when the margin I - high*G is not negative
+  // and 256 times the margin reaches low*G. One multiply-add forms high*G - I - 1, whose sign bit says that the
+  // margin is not negative and whose low bits, inverted, are the margin, so no clamp follows the product. Low*G
+  // stays as two 4-bit by 12-bit products that stage 2 subtracts in its compare. Both shorten the paths from the
+  // guided filter's G_t and the matrix store's thresholds.
+  logic [20:0] high_difference [NUM_THRESHOLDS];
+  logic        margin_valid_stage1 [NUM_THRESHOLDS];
+  logic [11:0] margin_stage1 [NUM_THRESHOLDS];
+  logic [15:0] low_upper_stage1 [NUM_THRESHOLDS];
+  logic [15:0] low_lower_stage1 [NUM_THRESHOLDS];
   logic [11:0] pixel_stage1 [4];
 
   always_comb begin
     for (int index = 0; index < NUM_THRESHOLDS; index++) begin
-      low_product[index] = 20'(thresholds[16*index +: 8]) * 20'(gf_g);
-      high_product[index] = 20'(thresholds[16*index+8 +: 8]) * 20'(gf_g);
+      high_difference[index] = 21'(thresholds[16*index+8 +: 8]) * 21'(gf_g) + ~21'(gf_it);
     end
   end
 
   always_ff @(posedge clk) begin
     for (int index = 0; index < NUM_THRESHOLDS; index++) begin
-      low_quotient_stage1[index] <= low_product[index][19:8];
-      low_remainder_stage1[index] <= |low_product[index][7:0];
-      high_product_stage1[index] <= (high_product[index] > 20'd4096) ? 13'd4096 : high_product[index][12:0];
+      margin_valid_stage1[index] <= high_difference[index][20];
+      margin_stage1[index] <= ~high_difference[index][11:0];
+      low_upper_stage1[index] <= 16'(thresholds[16*index+4 +: 4]) * 16'(gf_g);
+      low_lower_stage1[index] <= 16'(thresholds[16*index +: 4]) * 16'(gf_g);
     end
-    ir_tentative_stage1 <= gf_it;
     pixel_stage1[0] <= gf_r;
     pixel_stage1[1] <= gf_g;
     pixel_stage1[2] <= gf_b;
@@ -127,17 +128,19 @@
   end
 
   // Stage 2: matrix index
+  // A threshold counts where the margin is not negative and 256*margin - low*G has no borrow. One subtraction
+  // replaces the sum of the threshold level and its compare with I_t.
   logic [INDEX_BITS-1:0] matrix_count;
-  logic [13:0]           threshold_level [NUM_THRESHOLDS];
+  logic [21:0]           low_excess [NUM_THRESHOLDS];
   logic [INDEX_BITS-1:0] matrix_stage2;
   logic [11:0]           pixel_stage2 [4];
 
   always_comb begin
     matrix_count = '0;
     for (int index = 0; index < NUM_THRESHOLDS; index++) begin
-      threshold_level[index] = 14'(high_product_stage1[index]) + 14'(low_quotient_stage1[index])
-                             + 14'(low_remainder_stage1[index]);
-      if (14'(ir_tentative_stage1) >= threshold_level[index]) begin
+      low_excess[index] = 22'({margin_stage1[index], 8'd0}) - 22'({low_upper_stage1[index], 4'd0})
+                        - 22'(low_lower_stage1[index]);
+      if (margin_valid_stage1[index] & ~low_excess[index][21]) begin
         matrix_count = matrix_count + 1'b1;
       end
     end
@@ -170,32 +173,43 @@
     pixel_stage3 <= pixel_stage2;
   end
 
-  // Stage 4: products
-  logic signed [24:0] product_stage4 [4];
+  // Stage 4: products in two halves of the coefficient
+  // Each coefficient splits into a signed upper half k[11:6] and an unsigned lower half k[5:0]. Two 6-bit by
+  // 12-bit products take less time after the row read than one 12-bit by 12-bit product.
+  logic signed [17:0] upper_product_stage4 [4];
+  logic [17:0]        lower_product_stage4 [4];
   logic [11:0]        ir_stage4;
 
   always_ff @(posedge clk) begin
     for (int input_index = 0; input_index < 4; input_index++) begin
-      product_stage4[input_index] <= signed'(row_coef[12*input_index +: 12])
-                                   * signed'({1'b0, pixel_stage3[input_index]});
+      upper_product_stage4[input_index] <= signed'(row_coef[12*input_index+6 +: 6])
+                                         * signed'({1'b0, pixel_stage3[input_index]});
+      lower_product_stage4[input_index] <= 18'(row_coef[12*input_index +: 6]) * 18'(pixel_stage3[input_index]);
     end
     ir_stage4 <= pixel_stage3[3];
   end
 
-  // Stage 5: rounded sum
-  logic signed [26:0] total_stage5;
+  // Stage 5: sums of the halves
+  logic signed [19:0] upper_sum_stage5;
+  logic [19:0]        lower_sum_stage5;
   logic [11:0]        ir_stage5;
 
   always_ff @(posedge clk) begin
-    total_stage5 <= 27'(product_stage4[0]) + 27'(product_stage4[1]) + 27'(product_stage4[2])
-                  + 27'(product_stage4[3]) + 27'sd512;
+    upper_sum_stage5 <= 20'(upper_product_stage4[0]) + 20'(upper_product_stage4[1])
+                      + 20'(upper_product_stage4[2]) + 20'(upper_product_stage4[3]);
+    lower_sum_stage5 <= 20'(lower_product_stage4[0]) + 20'(lower_product_stage4[1])
+                      + 20'(lower_product_stage4[2]) + 20'(lower_product_stage4[3]) + 20'd512;
     ir_stage5 <= ir_stage4;
   end
 
-  // Clamp to 12 bits
+  // Rounded sum, clamped to 12 bits
+  // The halves are joined after the stage 5 registers, on the path to the output registers, which has time to
+  // spare. Stage 5 keeps sums of four terms.
+  logic signed [26:0] total;
   logic signed [16:0] scaled;
 
-  assign scaled = 17'(total_stage5 >>> 10);
+  assign total = (27'(upper_sum_stage5) <<< 6) + signed'(27'(lower_sum_stage5));
+  assign scaled = 17'(total >>> 10);
 
   always_comb begin
     if (scaled < 0) begin
--- a/rtl/kr_guided_filter.sv
+++ b/rtl/kr_guided_filter.sv
@@ -41,11 +41,11 @@
   output logic [11:0]        gf_i
 );
 
-  localparam int GF_LATENCY = 27;
+  localparam int GF_LATENCY = 28;
 
   // Tentative pixels wait this many clocks in the delay line, from the input register to the first
   // residual stage, so that they meet their pair's coefficients.
-  localparam int PIXEL_DELAY = 16;
+  localparam int PIXEL_DELAY = 17;
 
   // Slot schedule. A slot is one pair of cell columns, or the virtual pair that follows the last one, and
   // its cycle k counts from the clock in which its first column is at the input ports. The window of pair
@@ -54,20 +54,24 @@
   //   k  4      block statistics complete
   //   k  5..10  column sums G, R, B (5), I (6), GG (7), RG (8), BG (9), IG (10)
   //   k  6..11  window sums, one clock after each column sum
-  //   k  7..10  coefficient products sG*sG, sR*sG, sB*sG, sI*sG
-  //   k  9      variance and denominator
-  //   k  10     normalization, covariance R (10), B (11), I (12)
-  //   k  11     divisor times three, covariance shifts R (11), B (12), I (13)
-  //   k  12..15 reciprocal, four quotient bits a clock
+  //   k  7..10  coefficient partial products sG*sG, sR*sG, sB*sG, sI*sG
+  //   k  8..11  coefficient half sums
+  //   k  9..12  coefficient products, variance excess (9)
+  //   k  10     denominator
+  //   k  11     normalization, covariance R (11), B (12), I (13)
+  //   k  12     divisor times three, covariance shifts R (12), B (13), I (14)
+  //   k  13..16 reciprocal, four quotient bits a clock
   //   k  10..15 SRAM write data of words 0..5 (written in cycles 11..16)
-  //   k  16..19 coefficient products and clamps R, B, I, set loaded at 19
-  //   k  20..23 pixels 0..3 of pair P meet the set of pair P (cycles 24..27 of pair P's own slot)
-  localparam int SLOT_LAST = 19;
+  //   k  17..20 coefficient products and clamps R, B, I, set loaded at 20
+  //   k  21..24 pixels 0..3 of pair P meet the set of pair P (cycles 25..28 of pair P's own slot)
+  localparam int SLOT_LAST = 20;
 
   // Input registers
 
   logic        column_valid;
   logic [10:0] column_x;
+  logic [8:0]  column_base;
+  logic [3:0]  column_start;
   logic        column_last;
   logic [11:0] top_even;
   logic [11:0] top_odd;
@@ -85,9 +89,22 @@
     end
   end
 
+  // SRAM pair base and start strobes, decoded from the ports so that the address registers beside the
+  // macros see one mux level behind a register
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      column_start <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        column_start[s] <= col_valid & (col_x[1:0] == 2'd0) & (col_x[3:2] == 2'(s));
+      end
+    end
+  end
+
   // Rows r and r+1 form cell row 0 at output row 0, and rows r+2 and r+3 the newest cell row
   always_ff @(posedge clk) begin
     column_x <= col_x;
+    column_base <= {col_x[10:4], 2'd0} + {1'b0, col_x[10:4], 1'b0};
     column_last <= col_last;
     top_even <= col_data[47:36];
     top_odd <= col_data[59:48];
@@ -256,13 +273,10 @@
   // Column sum SRAMs, pair P in SRAM P mod 4 at words 6*(P div 4) + 0..5
 
   logic [31:0] read_word [4];
-  logic [8:0]  base_next;
   logic [31:0] write_low;
   logic [31:0] write_high;
   logic [31:0] state_word [6];
 
-  assign base_next = {column_x[10:4], 2'd0} + {1'b0, column_x[10:4], 1'b0};
-
   // Slots at cycles 10..13 send words 0..3 of their centre pair, slots at cycles 14 and 15 words 4 and 5
   always_comb begin
     write_low = state_word[3];
@@ -289,7 +303,7 @@
     logic [31:0] sram_wdata;
     logic [31:0] sram_rdata;
 
-    assign start = slot_start & ~tail_start & (column_x[3:2] == s);
+    assign start = column_start[s] & ~tail_start;
     assign access_next = access_count + 5'd1;
     assign read_slot = (access_next >= 5'd3) & (access_next <= 5'd7);
     assign write_slot = (access_next >= 5'd11) & (access_next <= 5'd16);
@@ -315,13 +329,14 @@
     end
 
     always_ff @(posedge clk) begin
+      // Each burst steps the address up from the pair base
       if (start) begin
-        pair_base <= base_next;
-        sram_addr <= base_next;
-      end else if (read_slot) begin
-        sram_addr <= pair_base + {4'd0, access_next - 5'd2};
-      end else if (write_slot) begin
-        sram_addr <= pair_base + {4'd0, access_next - 5'd11};
+        pair_base <= column_base;
+        sram_addr <= column_base;
+      end else if (access_next == 5'd11) begin
+        sram_addr <= pair_base;
+      end else if (read_slot | write_slot) begin
+        sram_addr <= sram_addr + 9'd1;
       end
       sram_wdata <= (access_next <= 5'd14) ? write_low : write_high;
     end
@@ -402,6 +417,7 @@
   logic clock_slot9;
   logic clock_slot10;
   logic clock_slot11;
+  logic clock_slot12;
 
   kr_clock_gate u_gate_slot5 (
     .clk         (clk),
@@ -452,6 +468,13 @@
     .gated_clk   (clock_slot11)
   );
 
+  kr_clock_gate u_gate_slot12 (
+    .clk         (clk),
+    .enable      (slot_strobe[12]),
+    .test_enable (scan_en),
+    .gated_clk   (clock_slot12)
+  );
+
   logic [21:0] right_g;
   logic [21:0] centre_g;
   logic [21:0] left_g;
@@ -577,13 +600,18 @@
                  + {2'd0, slot_tail[11] ? left_ig : right_ig};
   end
 
-  // Coefficient products sG*sG, sR*sG, sB*sG and sI*sG in cycles 7..10, results in 9..12
+  // Coefficient products sG*sG, sR*sG, sB*sG and sI*sG in cycles 7..10, results in 10..13
 
   logic [23:0] coefficient_operand;
-  logic [31:0] coefficient_part0;
-  logic [31:0] coefficient_part1;
-  logic [31:0] coefficient_part2;
-  logic [47:0] coefficient_product;
+  logic [27:0] coefficient_part [6];
+  logic [35:0] coefficient_half_low;
+  logic [35:0] coefficient_half_high;
+  logic [47:0] coefficient_sum;
+  logic [47:11] coefficient_product;
+  logic        coefficient_round;
+
+  // The covariance takes the product's bits from 11 up, and below them only whether any is set
+  assign coefficient_sum = {12'd0, coefficient_half_low} + {coefficient_half_high, 12'd0};
 
   always_ff @(posedge clk) begin
     if (slot_strobe[6]) begin
@@ -596,20 +624,27 @@
       coefficient_operand <= {1'b0, window_i};
     end
 
-    coefficient_part0 <= window_g * coefficient_operand[7:0];
-    coefficient_part1 <= window_g * coefficient_operand[15:8];
-    coefficient_part2 <= window_g * coefficient_operand[23:16];
-    coefficient_product <= {16'd0, coefficient_part0} + {8'd0, coefficient_part1, 8'd0}
-                           + {coefficient_part2, 16'd0};
+    // Three stages: six 24x4 partial products, two half sums of 12 multiplier bits, then the product
+    for (int part = 0; part < 6; part++) begin
+      coefficient_part[part] <= window_g * coefficient_operand[4*part +: 4];
+    end
+
+    coefficient_half_low <= {8'd0, coefficient_part[0]} + {4'd0, coefficient_part[1], 4'd0}
+                            + {coefficient_part[2], 8'd0};
+    coefficient_half_high <= {8'd0, coefficient_part[3]} + {4'd0, coefficient_part[4], 4'd0}
+                             + {coefficient_part[5], 8'd0};
+
+    coefficient_product <= coefficient_sum[47:11];
+    coefficient_round <= coefficient_half_low[10:0] != 11'd0;
   end
 
   // Variance and denominator in units of 2^18, where the low 18 bits only lend a borrow
 
   logic [15:0]        epsilon;
   logic [21:0]        epsilon_36;
-  logic [29:0]        square_high;
-  logic               square_borrow;
-  logic [17:0]        excess_low;
+  logic signed [50:0] variance_full;
+  logic [50:12]       variance_excess;
+  logic [5:0]         excess_low;
   logic signed [32:0] excess;
   logic signed [32:0] excess_plus;
   logic signed [32:0] excess_minus;
@@ -625,22 +660,25 @@
     epsilon_36 <= {1'b0, epsilon, 5'd0} + {4'd0, epsilon, 2'd0};
   end
 
+  // 6 * Wn_GG * 2^18 - sG*sG from the two half sums, one clock ahead of the denominator. Its top bits are
+  // 6 * Wn_GG - ceil(sG*sG / 2^18), so the borrow of the low 18 bits needs no term of its own.
+  assign variance_full = $signed({4'd0, window_gg, 20'd0}) + $signed({5'd0, window_gg, 19'd0})
+                         - $signed({15'd0, coefficient_half_low})
+                         - $signed({3'd0, coefficient_half_high, 12'd0});
+
+  always_ff @(posedge clock_slot9) begin
+    variance_excess <= variance_full[50:12];
+  end
+
   always_comb begin
-    square_high = coefficient_product[47:18];
-    square_borrow = coefficient_product[17:0] != 18'd0;
-    excess_low = 18'd0 - coefficient_product[17:0];
-    excess = $signed({4'd0, window_gg, 2'd0}) + $signed({5'd0, window_gg, 1'b0})
-             - $signed({3'd0, square_high}) - $signed({32'd0, square_borrow});
-    excess_plus = $signed({4'd0, window_gg, 2'd0}) + $signed({5'd0, window_gg, 1'b0})
-                  - $signed({3'd0, square_high}) - $signed({32'd0, square_borrow})
-                  + $signed({11'd0, epsilon_36});
-    excess_minus = $signed({4'd0, window_gg, 2'd0}) + $signed({5'd0, window_gg, 1'b0})
-                   - $signed({3'd0, square_high}) - $signed({32'd0, square_borrow})
-                   - $signed({11'd0, epsilon_36});
+    excess = $signed(variance_excess[50:18]);
+    excess_low = variance_excess[17:12];
+    excess_plus = excess + $signed({11'd0, epsilon_36});
+    excess_minus = excess - $signed({11'd0, epsilon_36});
   end
 
-  always_ff @(posedge clock_slot9) begin
-    den_top <= excess[32] ? {9'd0, epsilon_36, 6'd0} : {excess_plus[30:0], excess_low[17:12]};
+  always_ff @(posedge clock_slot10) begin
+    den_top <= excess[32] ? {9'd0, epsilon_36, 6'd0} : {excess_plus[30:0], excess_low};
     den_flat <= excess_minus[32];
   end
 
@@ -663,7 +701,7 @@
     den_shifted = den_top >> normalize_shift;
   end
 
-  always_ff @(posedge clock_slot10) begin
+  always_ff @(posedge clock_slot11) begin
     divisor <= den_shifted[15:0];
     shift_amount <= normalize_shift;
     divisor_flat <= den_flat;
@@ -675,7 +713,7 @@
   logic [17:0] recip_divisor3;
   logic        recip_flat;
 
-  always_ff @(posedge clock_slot11) begin
+  always_ff @(posedge clock_slot12) begin
     recip_divisor <= divisor;
     recip_divisor3 <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
     recip_flat <= divisor_flat;
@@ -708,17 +746,18 @@
   logic [11:0] quotient;
   logic [16:0] recip;
 
-  // After the leading quotient bit the remainder is 2^16 - 1 - divisor
+  // After the leading quotient bit the remainder is 2^16 - 1 - divisor. The remainder register takes it in
+  // cycle 12, so that the first step starts from the register without a select.
   always_comb begin
-    step_input = slot_strobe[12] ? ~recip_divisor : remainder;
+    step_input = remainder;
     step_first = radix4_step(step_input, recip_divisor, recip_divisor3);
     step_second = radix4_step(step_first[15:0], recip_divisor, recip_divisor3);
   end
 
   always_ff @(posedge clk) begin
-    remainder <= step_second[15:0];
+    remainder <= slot_strobe[12] ? ~divisor : step_second[15:0];
     quotient <= {quotient[7:0], step_first[17:16], step_second[17:16]};
-    if (slot_strobe[15]) begin
+    if (slot_strobe[16]) begin
       recip <= recip_flat ? 17'd0 : {1'b1, quotient, step_first[17:16], step_second[17:16]};
     end
   end
@@ -735,9 +774,9 @@
 
   always_comb begin
     cross_window = window_ig;
-    if (slot_strobe[10]) begin
+    if (slot_strobe[11]) begin
       cross_window = window_rg;
-    end else if (slot_strobe[11]) begin
+    end else if (slot_strobe[12]) begin
       cross_window = window_bg;
     end
   end
@@ -745,7 +784,7 @@
   always_ff @(posedge clk) begin
     cov_top <= $signed({3'd0, cross_window, 6'd0}) + $signed({4'd0, cross_window, 5'd0})
                - $signed({1'b0, coefficient_product[47:11]})
-               - $signed({37'd0, coefficient_product[10:0] != 11'd0});
+               - $signed({37'd0, coefficient_round});
   end
 
   always_comb begin
@@ -760,20 +799,34 @@
   end
 
   always_ff @(posedge clk) begin
-    if (slot_strobe[11]) begin
+    if (slot_strobe[12]) begin
       cov_red <= cov_clamped;
     end
-    if (slot_strobe[12]) begin
+    if (slot_strobe[13]) begin
       cov_blue <= cov_clamped;
     end
-    if (slot_strobe[13]) begin
+    if (slot_strobe[14]) begin
       cov_ir <= cov_clamped;
     end
   end
 
-  // Coefficients a = clamp((cov_n * recip) >> 22), products in cycles 16..18 and clamps in 17..19
+  // Coefficients a = clamp((cov_n * recip) >> 22), products in cycles 17..19 and clamps in 18..20
 
+  // One radix-4 digit times the covariance, with three times the covariance taken from a register
+  function automatic logic signed [21:0] scale_multiple(input logic signed [19:0] single,
+                                                        input logic signed [21:0] triple,
+                                                        input logic [1:0] digit);
+    case (digit)
+      2'd0: return 22'sd0;
+      2'd1: return 22'(single);
+      2'd2: return 22'(single) <<< 1;
+      default: return triple;
+    endcase
+  endfunction
+
+  logic signed [19:0] scale_next;
   logic signed [19:0] scale_operand;
+  logic signed [21:0] scale_triple;
   logic signed [29:0] scale_low;
   logic signed [28:0] scale_high;
   logic signed [37:0] scale_sum;
@@ -786,16 +839,29 @@
   logic signed [13:0] coefficient_blue;
   logic signed [13:0] coefficient_ir;
 
-  always_ff @(posedge clk) begin
-    if (slot_strobe[15]) begin
-      scale_operand <= cov_red;
-    end else if (slot_strobe[16]) begin
-      scale_operand <= cov_blue;
-    end else begin
-      scale_operand <= cov_ir;
+  always_comb begin
+    scale_next = cov_ir;
+    if (slot_strobe[16]) begin
+      scale_next = cov_red;
+    end else if (slot_strobe[17]) begin
+      scale_next = cov_blue;
     end
-    scale_low <= scale_operand * $signed({1'b0, recip[8:0]});
-    scale_high <= scale_operand * $signed({1'b0, recip[16:9]});
+  end
+
+  // The operand's triple is added in the select stage, so that each product half sums four or five
+  // partial products instead of eight or nine
+  always_ff @(posedge clk) begin
+    scale_operand <= scale_next;
+    scale_triple <= 22'(scale_next) + (22'(scale_next) <<< 1);
+    scale_low <= 30'(scale_multiple(scale_operand, scale_triple, recip[1:0]))
+                 + (30'(scale_multiple(scale_operand, scale_triple, recip[3:2])) <<< 2)
+                 + (30'(scale_multiple(scale_operand, scale_triple, recip[5:4])) <<< 4)
+                 + (30'(scale_multiple(scale_operand, scale_triple, recip[7:6])) <<< 6)
+                 + (recip[8] ? (30'(scale_operand) <<< 8) : 30'sd0);
+    scale_high <= 29'(scale_multiple(scale_operand, scale_triple, recip[10:9]))
+                  + (29'(scale_multiple(scale_operand, scale_triple, recip[12:11])) <<< 2)
+                  + (29'(scale_multiple(scale_operand, scale_triple, recip[14:13])) <<< 4)
+                  + (29'(scale_multiple(scale_operand, scale_triple, recip[16:15])) <<< 6);
   end
 
   always_comb begin
@@ -811,17 +877,17 @@
   end
 
   always_ff @(posedge clk) begin
-    if (slot_strobe[17]) begin
+    if (slot_strobe[18]) begin
       coefficient_red_early <= coefficient_value;
     end
-    if (slot_strobe[18]) begin
+    if (slot_strobe[19]) begin
       coefficient_blue_early <= coefficient_value;
     end
   end
 
   kr_clock_gate u_gate_coefficients (
     .clk         (clk),
-    .enable      (slot_strobe[19]),
+    .enable      (slot_strobe[20]),
     .test_enable (scan_en),
     .gated_clk   (clock_coefficients)
   );
@@ -878,14 +944,52 @@
     .gated_clk   (clock_pixel)
   );
 
+  // The last stage also holds three times each residual, for the radix-4 products below
+  logic signed [16:0] triple_dr;
+  logic signed [16:0] triple_db;
+  logic signed [16:0] triple_di;
+
   always_ff @(posedge clock_pixel) begin
     pixel_delay[2] <= pixel_input;
     for (int stage = 3; stage <= PIXEL_DELAY; stage++) begin
       pixel_delay[stage] <= pixel_delay[stage-1];
     end
-  end
+    triple_dr <= 17'(pixel_delay[PIXEL_DELAY-1].dr) + (17'(pixel_delay[PIXEL_DELAY-1].dr) <<< 1);
+    triple_db <= 17'(pixel_delay[PIXEL_DELAY-1].db) + (17'(pixel_delay[PIXEL_DELAY-1].db) <<< 1);
+    triple_di <= 17'(pixel_delay[PIXEL_DELAY-1].di) + (17'(pixel_delay[PIXEL_DELAY-1].di) <<< 1);
+  end
+
+  // Residual products of D with both halves of a, in radix-4 digits of a
+
+  function automatic logic signed [16:0] residual_multiple(input logic signed [14:0] single,
+                                                           input logic signed [16:0] triple,
+                                                           input logic [1:0] digit);
+    case (digit)
+      2'd0: return 17'sd0;
+      2'd1: return 17'(single);
+      2'd2: return 17'(single) <<< 1;
+      default: return triple;
+    endcase
+  endfunction
 
-  // Residual products of D with both halves of a
+  // D * a[6:0] with a[6:0] unsigned, and D * a[13:7] with a[13] weighing -64
+  function automatic logic signed [22:0] residual_low(input logic signed [14:0] single,
+                                                      input logic signed [16:0] triple,
+                                                      input logic [6:0] digits);
+    return 23'(residual_multiple(single, triple, digits[1:0]))
+           + (23'(residual_multiple(single, triple, digits[3:2])) <<< 2)
+           + (23'(residual_multiple(single, triple, digits[5:4])) <<< 4)
+           + (digits[6] ? (23'(single) <<< 6) : 23'sd0);
+  endfunction
+
+  function automatic logic signed [21:0] residual_high(input logic signed [14:0] single,
+                                                       input logic signed [16:0] triple,
+                                                       input logic [6:0] digits);
+    return 22'(residual_multiple(single, triple, digits[1:0]))
+           + (22'(residual_multiple(single, triple, digits[3:2])) <<< 2)
+           + (22'(residual_multiple(single, triple, digits[5:4])) <<< 4)
+           - (digits[6] ? (22'(single) <<< 6) : 22'sd0);
+  endfunction
 
   pixel_t             pixel;
   logic               product_valid;
@@ -927,12 +1031,12 @@
     product_r <= pixel.r;
     product_b <= pixel.b;
     product_i <= pixel.i;
-    red_low <= pixel.dr * $signed({1'b0, coefficient_red[6:0]});
-    red_high <= pixel.dr * $signed(coefficient_red[13:7]);
-    blue_low <= pixel.db * $signed({1'b0, coefficient_blue[6:0]});
-    blue_high <= pixel.db * $signed(coefficient_blue[13:7]);
-    ir_low <= pixel.di * $signed({1'b0, coefficient_ir[6:0]});
-    ir_high <= pixel.di * $signed(coefficient_ir[13:7]);
+    red_low <= residual_low(pixel.dr, triple_dr, coefficient_red[6:0]);
+    red_high <= residual_high(pixel.dr, triple_dr, coefficient_red[13:7]);
+    blue_low <= residual_low(pixel.db, triple_db, coefficient_blue[6:0]);
+    blue_high <= residual_high(pixel.db, triple_db, coefficient_blue[13:7]);
+    ir_low <= residual_low(pixel.di, triple_di, coefficient_ir[6:0]);
+    ir_high <= residual_high(pixel.di, triple_di, coefficient_ir[13:7]);
   end
 
   // Residual sum, rounding and averaging shift
