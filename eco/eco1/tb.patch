--- a/tb/cashel_sfu_tb.sv
+++ b/tb/cashel_sfu_tb.sv
@@ -104,6 +104,7 @@
 
   // Run settings
   string test_name;
+  string follow_tests [$];
   string case_name;
   string cases_dir;
   int seed;
@@ -206,6 +207,7 @@
   bit row_blocked_before [ROW_MAX];
   int row_epoch [ROW_MAX];
   int row_mode [ROW_MAX];
+  bit row_rms [ROW_MAX];
   int row_barrier [ROW_MAX];
   int row_count;
   int data_row_count;
@@ -372,6 +374,7 @@
             row_barrier[row] = barrier;
             row_variants[row] = 0;
             row_mode[row] = int'(mode[0]);
+            row_rms[row] = mode[1] & mode[0];
             case (event_value[129:128])
               2'b01: row_kind[row] = KIND_GAMMA;
               2'b10: row_kind[row] = KIND_BETA;
@@ -639,6 +642,15 @@
   int mode_pair_worst [2];
   int withheld_rows;
   int withheld_latency_worst;
+
+  // Figures of the RMS workload
+  bit rms_figures;
+  int rms_free_rows;
+  int rms_withheld_rows;
+  int rms_latency_worst;
+  int rms_pairs;
+  longint rms_pair_total;
+  int rms_pair_worst;
   int withheld_pairs;
   int withheld_pair_worst;
   longint pair_cycles_total;
@@ -723,6 +735,16 @@
       if (row_latency[row] > latency_worst) begin
         latency_worst = row_latency[row];
       end
+      if (row_latency[row] > LATENCY_BOUND) begin
+        report_error($sformatf("row %0d: latency %0d cycles with credits free since its first word, bound %0d, first out %0d, reference %0d from%s",
+                               row, row_latency[row], LATENCY_BOUND, cycle, start, origin));
+      end
+      if (rms_figures && row_rms[row]) begin
+        rms_free_rows++;
+        if (row_latency[row] > rms_latency_worst) begin
+          rms_latency_worst = row_latency[row];
+        end
+      end
       mode_rows[row_mode[row]]++;
       if (row_latency[row] > mode_latency_worst[row_mode[row]]) begin
         mode_latency_worst[row_mode[row]] = row_latency[row];
@@ -737,6 +759,9 @@
       mode_arrival_count[row_mode[row]][(arrival < LATENCY_BINS) ? arrival : LATENCY_BINS - 1]++;
     end else begin
       withheld_rows++;
+      if (rms_figures && row_rms[row]) begin
+        rms_withheld_rows++;
+      end
       if (row_latency[row] > withheld_latency_worst) begin
         withheld_latency_worst = row_latency[row];
       end
@@ -766,6 +791,13 @@
       if (int'(cycle - row_first_out[previous]) > mode_pair_worst[row_mode[row]]) begin
         mode_pair_worst[row_mode[row]] = int'(cycle - row_first_out[previous]);
       end
+      if (rms_figures && row_rms[row] && row_rms[previous]) begin
+        rms_pairs++;
+        rms_pair_total += cycle - row_first_out[previous];
+        if (int'(cycle - row_first_out[previous]) > rms_pair_worst) begin
+          rms_pair_worst = int'(cycle - row_first_out[previous]);
+        end
+      end
     end
   endtask
 
@@ -1714,7 +1746,7 @@
       restore_end = request_tail;
     end else begin
       push_read(ADDR_ID, ID_VALUE);
-      push_read(ADDR_MODE, shadow_mode[resume_event]);
+      push_read(ADDR_MODE, shadow_mode[resume_event] & 32'h3);
     end
 
     if (compute) begin
@@ -1913,6 +1945,7 @@
     row_first_event[row] = -1;
     row_last_event[row] = -1;
     row_mode[row] = 0;
+    row_rms[row] = 0;
     row_variants[row] = mask;
     row_variants_left[row] = mask;
     row_lost[row] = 0;
@@ -2928,6 +2961,88 @@
     end
   endtask
 
+  // Report the RMS workload
+  task automatic report_rms_figures();
+    $display("FIGURE rms_free_rows %0d", rms_free_rows);
+    $display("FIGURE rms_withheld_rows %0d", rms_withheld_rows);
+    $display("FIGURE rms_pairs %0d", rms_pairs);
+    $display("FIGURE rms_max_latency_cycles %0d", rms_latency_worst);
+    if (rms_pairs > 0) begin
+      $display("FIGURE rms_row_cycles %0.2f", real'(rms_pair_total) / rms_pairs);
+      $display("FIGURE rms_row_cycles_worst %0d", rms_pair_worst);
+    end
+    if (rms_withheld_rows == 0) begin
+      report_error("no RMS row met a withheld output credit");
+    end
+    if (rms_free_rows == 0 || rms_pairs == 0) begin
+      report_error("no RMS row or back-to-back pair of full RMS rows ran with credits available");
+    end else if (rms_pair_total > longint'(ROW_CYCLES_BOUND) * rms_pairs) begin
+      report_error($sformatf("RMS rows ran slower than one per %0d cycles with credits available", ROW_CYCLES_BOUND));
+    end
+    if (rms_latency_worst > LATENCY_BOUND) begin
+      report_error($sformatf("RMS rows took up to %0d cycles with credits available, bound %0d", rms_latency_worst,
+                             LATENCY_BOUND));
+    end
+  endtask
+
+  // Split the test list at its plus signs into the first test and the tests that follow it
+  task automatic split_tests(string list);
+    int start;
+    start = 0;
+    test_name = "";
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k == list.len() || list[k] == "+") begin
+        if (k == start) begin
+          finish_fail($sformatf("empty test name in %s", list));
+        end
+        if (test_name == "") begin
+          test_name = list.substr(start, k - 1);
+        end else begin
+          follow_tests.push_back(list.substr(start, k - 1));
+        end
+        start = k + 1;
+      end
+    end
+  endtask
+
+  // Set up a test that follows the first
+  task automatic choose_follow_test(string name);
+    gap_percent = 8;
+    gap_length_max = 12;
+    drive_junk = 1;
+    credit_noise = 0;
+    downstream_buffer = 12;
+    first_credit_delay = 3 + random_below(RANDOM_SETUP, 4);
+    single_first_credit = 1;
+    hold_phase_base = 200;
+    hold_phase_spread = 300;
+    free_phase_base = 100;
+    free_phase_spread = 300;
+    noise_quarters = 4;
+    reset_kind = RESET_NONE;
+    rms_figures = 0;
+    case_name = name;
+    case (name)
+      "rms_rows", "mode_switch", "mode_resets": begin
+      end
+      "rms_credits": begin
+        // Withhold credits over the first half, so that the later back-to-back rows run free
+        gap_percent = 0;
+        drive_junk = 0;
+        credit_noise = 1;
+        downstream_buffer = 8;
+        first_credit_delay = 3;
+        single_first_credit = 0;
+        noise_quarters = 2;
+        rms_figures = 1;
+        case_name = "rms_workload";
+      end
+      default: begin
+        finish_fail($sformatf("unknown test %s", name));
+      end
+    endcase
+  endtask
+
   // Reset both domains between cases
   task automatic reset_both_domains();
     real start;
@@ -2997,6 +3112,7 @@
     int plus_seed;
     real plus_period;
     string plus_cases;
+    string plus_tests;
     string case_list [8];
     int plus_passes;
     int case_total;
@@ -3057,6 +3173,13 @@
     latency_rows = 0;
     withheld_rows = 0;
     withheld_latency_worst = 0;
+    rms_figures = 0;
+    rms_free_rows = 0;
+    rms_withheld_rows = 0;
+    rms_latency_worst = 0;
+    rms_pairs = 0;
+    rms_pair_total = 0;
+    rms_pair_worst = 0;
     withheld_pairs = 0;
     withheld_pair_worst = 0;
     for (int m = 0; m < 2; m++) begin
@@ -3110,9 +3233,10 @@
     hold_request_in_reset = 0;
 
     // Read plusargs
-    test_name = "workload";
-    if ($value$plusargs("test=%s", test_name)) begin
+    plus_tests = "workload";
+    if ($value$plusargs("test=%s", plus_tests)) begin
     end
+    split_tests(plus_tests);
     plus_seed = 1;
     if ($value$plusargs("seed=%d", plus_seed)) begin
     end
@@ -3121,7 +3245,7 @@
     if ($value$plusargs("period_ns=%f", plus_period)) begin
     end
     period_ns = plus_period;
-    plus_cases = "tests/cases";
+    plus_cases = "build/cashel_sfu_eco1/tests/cases";
     if ($value$plusargs("cases=%s", plus_cases)) begin
     end
     cases_dir = plus_cases;
@@ -3236,6 +3360,11 @@
         finish_fail($sformatf("unknown test %s", test_name));
       end
     endcase
+    foreach (follow_tests[t]) begin
+      if (!(follow_tests[t] inside {"rms_rows", "mode_switch", "mode_resets", "rms_credits"})) begin
+        finish_fail($sformatf("unknown test %s", follow_tests[t]));
+      end
+    end
     $display("test %s, seed %0d, clk period %s ns, clk_cfg phase %0.3f ns", test_name, seed, time_text(period_ns),
              cfg_phase_ns);
 
@@ -3260,7 +3389,6 @@
     if (test_name == "reset_random") begin
       reset_random_run();
     end
-    run_finished = 1;
 
     // Print figures
     $display("FIGURE cycles %0d", cycle);
@@ -3286,6 +3414,18 @@
       end
     end
 
+    // Run the tests that follow, each from both resets with its own case
+    foreach (follow_tests[t]) begin
+      choose_follow_test(follow_tests[t]);
+      $display("[%0.1f ns] test %s follows with case %s", $realtime, follow_tests[t], case_name);
+      run_case();
+      if (rms_figures) begin
+        report_rms_figures();
+      end
+      rms_figures = 0;
+    end
+    run_finished = 1;
+
     if (error_count > 0) begin
       finish_fail($sformatf("%0d errors", error_count));
     end
--- a/tb/cashel_sfu_tb.f
+++ b/tb/cashel_sfu_tb.f
@@ -1,43 +1,43 @@
 // Cashel-SFU testbench file list
-rtl/sfu_pkg.sv
-rtl/lib/sfu_clock_gate.sv
-rtl/lib/sfu_read_hold.sv
-rtl/lib/sfu_reset_sync.sv
-rtl/lib/sfu_sram_128x64.sv
-rtl/lib/sfu_sram_256x128.sv
-rtl/lib/sfu_sync.sv
-rtl/tile/sfu_tile.sv
-rtl/tile/sfu_tile_accumulator.sv
-rtl/tile/sfu_tile_affine.sv
-rtl/tile/sfu_tile_coef.sv
-rtl/tile/sfu_tile_exp2.sv
-rtl/tile/sfu_tile_normalize.sv
-rtl/tile/sfu_tile_operand.sv
-rtl/tile/sfu_tile_pass1.sv
-rtl/tile/sfu_tile_pass2.sv
-rtl/tile/sfu_tile_round.sv
-rtl/tile/sfu_tile_scale.sv
-rtl/tile/sfu_tile_scaler.sv
-rtl/top/sfu_advance.sv
-rtl/top/sfu_coef_loader.sv
-rtl/top/sfu_coef_port.sv
-rtl/top/sfu_collector.sv
-rtl/top/sfu_feeder.sv
-rtl/top/sfu_in_fifo.sv
-rtl/top/sfu_moments.sv
-rtl/top/sfu_newton.sv
-rtl/top/sfu_param_store.sv
-rtl/top/sfu_recip_divider.sv
-rtl/top/sfu_reduce_node.sv
-rtl/top/sfu_reduction.sv
-rtl/top/sfu_regfile.sv
-rtl/top/sfu_replay.sv
-rtl/top/sfu_row_register.sv
-rtl/top/sfu_scalar.sv
-rtl/top/sfu_settings.sv
-rtl/top/sfu_status_sync.sv
+build/cashel_sfu_eco1/rtl/sfu_pkg.sv
+build/cashel_sfu_eco1/rtl/lib/sfu_clock_gate.sv
+build/cashel_sfu_eco1/rtl/lib/sfu_read_hold.sv
+build/cashel_sfu_eco1/rtl/lib/sfu_reset_sync.sv
+build/cashel_sfu_eco1/rtl/lib/sfu_sram_128x64.sv
+build/cashel_sfu_eco1/rtl/lib/sfu_sram_256x128.sv
+build/cashel_sfu_eco1/rtl/lib/sfu_sync.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_accumulator.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_affine.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_coef.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_exp2.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_normalize.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_operand.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_pass1.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_pass2.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_round.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_scale.sv
+build/cashel_sfu_eco1/rtl/tile/sfu_tile_scaler.sv
+build/cashel_sfu_eco1/rtl/top/sfu_advance.sv
+build/cashel_sfu_eco1/rtl/top/sfu_coef_loader.sv
+build/cashel_sfu_eco1/rtl/top/sfu_coef_port.sv
+build/cashel_sfu_eco1/rtl/top/sfu_collector.sv
+build/cashel_sfu_eco1/rtl/top/sfu_feeder.sv
+build/cashel_sfu_eco1/rtl/top/sfu_in_fifo.sv
+build/cashel_sfu_eco1/rtl/top/sfu_moments.sv
+build/cashel_sfu_eco1/rtl/top/sfu_newton.sv
+build/cashel_sfu_eco1/rtl/top/sfu_param_store.sv
+build/cashel_sfu_eco1/rtl/top/sfu_recip_divider.sv
+build/cashel_sfu_eco1/rtl/top/sfu_reduce_node.sv
+build/cashel_sfu_eco1/rtl/top/sfu_reduction.sv
+build/cashel_sfu_eco1/rtl/top/sfu_regfile.sv
+build/cashel_sfu_eco1/rtl/top/sfu_replay.sv
+build/cashel_sfu_eco1/rtl/top/sfu_row_register.sv
+build/cashel_sfu_eco1/rtl/top/sfu_scalar.sv
+build/cashel_sfu_eco1/rtl/top/sfu_settings.sv
+build/cashel_sfu_eco1/rtl/top/sfu_status_sync.sv
 sim/models/ICGx1_ASAP7_75t_L.sv
 sim/models/fakeram7_128x64.sv
 sim/models/fakeram_256x128.sv
-rtl/cashel_sfu.sv
-tb/cashel_sfu_tb.sv
+build/cashel_sfu_eco1/rtl/cashel_sfu.sv
+build/cashel_sfu_eco1/tb/cashel_sfu_tb.sv
