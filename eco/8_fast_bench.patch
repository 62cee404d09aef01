--- a/tb/kiowa_rgbir_tb.sv
+++ b/tb/kiowa_rgbir_tb.sv
@@ -1,4 +1,5 @@
-// Kiowa-RGBIR top-level testbench for revision 3; stimulus and expected output come from the regenerated cases
+// Kiowa-RGBIR top-level testbench for the 100 MHz speed grade; stimulus and expected output come from the
+// regenerated cases
 
 module kiowa_rgbir_tb;
   timeunit 1ns;
@@ -155,6 +156,8 @@
 
   // run settings
   string test_name;
+  string then_name;
+  longint then_clocks;
   int seed;
   real pix_period_ns;
   real cfg_phase_ns;
@@ -323,16 +326,16 @@
     return word(HEADER_WORDS + record * RECORD_WORDS + index);
   endfunction
 
-  task automatic load_cases();
+  task automatic load_cases(string name);
     string base;
     int handle;
-    base = {"build/rev3/src/tests/cases/", test_name};
+    base = {"build/fast/src/tests/cases/", name};
     foreach (script[i]) script[i] = '0;
     foreach (raw_pixels[i]) raw_pixels[i] = '0;
     foreach (expected[i]) expected[i] = '0;
     handle = $fopen({base, ".script.hex"}, "r");
     if (handle == 0) begin
-      fail({"missing ", base, ".script.hex; run make rev3-sources"});
+      fail({"missing ", base, ".script.hex; run make fast-sources"});
       finish_run();
     end
     $fclose(handle);
@@ -350,7 +353,7 @@
     script_frames = word(H_FRAMES);
     num_matrices = word(H_MATRICES);
     note($sformatf("test %s: %0d frames, %0d pixels, %0d expected beats, cases for NUM_MATRICES %0d",
-                   test_name, script_frames, word(H_RAW), word(H_EXPECT), num_matrices));
+                   name, script_frames, word(H_RAW), word(H_EXPECT), num_matrices));
   endtask
 
   // end of run
@@ -2117,6 +2120,7 @@
     s_axis_tdata = '0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 12.5;
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
@@ -2127,23 +2131,37 @@
     note($sformatf("test %s, seed %0d, pix_clk %0.3f ns, cfg_clk %0.1f ns with phase %0.2f ns", test_name, seed,
                    pix_period_ns, CFG_PERIOD_NS, cfg_phase_ns));
 
-    load_cases();
+    // The watchdog allows for both scripts of a run with +then
+    then_clocks = 0;
+    if (then_name != "") begin
+      load_cases(then_name);
+      then_clocks = script_clocks();
+    end
+    load_cases(test_name);
     fork
       pix_clock();
       cfg_clock();
       monitor();
       csr_watch();
       host_loop();
-      watchdog(test_name == "reset_sweep" ? 800000 : 2 * script_clocks() + 200000);
+      watchdog(test_name == "reset_sweep" ? 800000 : 2 * (script_clocks() + then_clocks) + 200000);
     join_none
 
     case (test_name)
       "workload": test_workload();
-      "registers", "commit", "edges", "noise", "thresholds", "back_to_back", "malformed": test_script();
+      "registers", "commit", "edges", "noise", "thresholds", "back_to_back", "malformed", "covariance_carry":
+        test_script();
       "reset_sweep": test_reset_sweep();
       "reset_traffic": test_reset_traffic();
       default: fail({"unknown test ", test_name});
     endcase
+
+    // +then=NAME runs a second script case in the same run, after a new power-on reset, which keeps the run
+    // count within the sign-off's limit of twelve
+    if (then_name != "") begin
+      load_cases(then_name);
+      test_script();
+    end
     finish_run();
   end
 
