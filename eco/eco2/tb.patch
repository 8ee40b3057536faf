--- a/tb/cashel_sfu_tb.sv
+++ b/tb/cashel_sfu_tb.sv
@@ -1126,6 +1126,10 @@
   int cfg_release_edges;
   bit previous_ack;
   int request_gap;
+  int refused_mode_acks;
+  int refused_mode_timed;
+  int refused_mode_in_reset;
+  int release_accesses;
   logic [2:0] status_may_be_set;
   logic [2:0] status_may_be_clear;
 
@@ -1144,16 +1148,24 @@
   endtask
 
   // Find accesses acknowledged in the second cycle
-  function automatic bit local_access(bit write, logic [7:0] address);
+  // A settings write refused for its value writes nothing, so it is acknowledged like a local access.
+  function automatic bit local_access(bit write, logic [7:0] address, bit refused);
     if (!write) begin
       return 1;
     end
     case (address)
-      ADDR_MODE, ADDR_LENGTH, ADDR_EPSILON, ADDR_COEF_HIGH: return 0;
+      ADDR_MODE, ADDR_LENGTH, ADDR_EPSILON: return refused;
+      ADDR_COEF_HIGH: return 0;
       default: return 1;
     endcase
   endfunction
 
+  // Find settings writes that the case expects refused
+  function automatic bit refused_setting(int slot);
+    return request_write[slot] && request_check[slot] && request_expect_error[slot]
+           && request_address[slot] inside {ADDR_MODE, ADDR_LENGTH, ADDR_EPSILON};
+  endfunction
+
   task automatic check_response(int slot);
     logic [2:0] expected_status;
     logic [2:0] got_status;
@@ -1255,6 +1267,13 @@
                                    request_address[request_current], request_wait));
           end
           check_response(request_current);
+          if (refused_setting(request_current) && request_address[request_current] == ADDR_MODE && cfg_error === 1'b1) begin
+            refused_mode_acks++;
+            if (request_wait_checked()) begin
+              refused_mode_timed++;
+              refused_mode_in_reset += (rst_n !== 1'b1) ? 1 : 0;
+            end
+          end
           request_acked[request_current] = 1;
           request_ack_error[request_current] = cfg_error;
           request_ack_data[request_current] = cfg_rdata;
@@ -1297,9 +1316,10 @@
   end
 
   // Check acknowledge time away from resets
+  // A refused settings write does not reach the compute domain, so its time is checked in rst_n too.
   function automatic bit request_wait_checked();
-    return local_access(request_write[request_current], request_address[request_current])
-           && request_start_edge > 4 && rst_n === 1'b1;
+    return local_access(request_write[request_current], request_address[request_current], refused_setting(request_current))
+           && request_start_edge > 4 && (rst_n === 1'b1 || refused_setting(request_current));
   endfunction
 
   // Watchdog
@@ -1485,6 +1505,9 @@
       end
       $display("[%0.1f ns] case releases %s", $realtime,
                reset_names((release_compute && release_config) ? RESET_BOTH : release_compute ? RESET_COMPUTE : RESET_CONFIG));
+      if (release_config) begin
+        start_release_access();
+      end
       if (release_compute && rst_cfg_n === 1'b1) begin
         push_read(ADDR_ID, ID_VALUE);
       end
@@ -1492,6 +1515,29 @@
     sequence_index++;
   endtask
 
+  // Raise the case's next access with the release of rst_cfg_n, so that the first clk_cfg edge after it carries
+  // the request. Only a read or a refused write goes early, because neither changes a setting that a row still
+  // waiting for its first word could take.
+  task automatic start_release_access();
+    logic [143:0] event_value;
+    bit write;
+    int slot;
+    event_value = events[sequence_index + 1];
+    write = (event_value[143:140] == 4'd2);
+    if (!(event_value[143:140] == 4'd3 || (write && event_value[40]))
+        || event_value[39:32] inside {ADDR_STATUS, ADDR_COEF_HIGH}) begin
+      return;
+    end
+    start_access_now(write, event_value[39:32], event_value[31:0], event_value[31:0], event_value[40], 1, slot);
+    release_accesses++;
+    if (write) begin
+      $display("[%0.1f ns] register write of %02h raised with the release of rst_cfg_n", $realtime, event_value[39:32]);
+    end else begin
+      $display("[%0.1f ns] register read of %02h raised with the release of rst_cfg_n", $realtime, event_value[39:32]);
+    end
+    sequence_index++;
+  endtask
+
   task automatic run_events();
     logic [3:0] opcode;
     int number;
@@ -2985,6 +3031,19 @@
     end
   endtask
 
+  // Report the refused MODE writes
+  bit refusal_figures;
+
+  task automatic report_refusal_figures();
+    $display("FIGURE mode_refused %0d", refused_mode_acks);
+    $display("FIGURE mode_refused_timed %0d", refused_mode_timed);
+    $display("FIGURE mode_refused_in_rst_n %0d", refused_mode_in_reset);
+    $display("FIGURE release_accesses %0d", release_accesses);
+    if (refused_mode_timed == 0 || refused_mode_in_reset == 0 || release_accesses == 0) begin
+      report_error("the case gave no timed refusal of MODE, none in rst_n or no access with the release of rst_cfg_n");
+    end
+  endtask
+
   // Split the test list at its plus signs into the first test and the tests that follow it
   task automatic split_tests(string list);
     int start;
@@ -3021,10 +3080,18 @@
     noise_quarters = 4;
     reset_kind = RESET_NONE;
     rms_figures = 0;
+    refusal_figures = 0;
+    refused_mode_acks = 0;
+    refused_mode_timed = 0;
+    refused_mode_in_reset = 0;
+    release_accesses = 0;
     case_name = name;
     case (name)
       "rms_rows", "mode_switch", "mode_resets": begin
       end
+      "mode_refusal": begin
+        refusal_figures = 1;
+      end
       "rms_credits": begin
         // Withhold credits over the first half, so that the later back-to-back rows run free
         gap_percent = 0;
@@ -3245,7 +3312,7 @@
     if ($value$plusargs("period_ns=%f", plus_period)) begin
     end
     period_ns = plus_period;
-    plus_cases = "build/cashel_sfu_eco1/tests/cases";
+    plus_cases = "build/cashel_sfu_900mhz_eco2/tests/cases";
     if ($value$plusargs("cases=%s", plus_cases)) begin
     end
     cases_dir = plus_cases;
@@ -3361,7 +3428,7 @@
       end
     endcase
     foreach (follow_tests[t]) begin
-      if (!(follow_tests[t] inside {"rms_rows", "mode_switch", "mode_resets", "rms_credits"})) begin
+      if (!(follow_tests[t] inside {"rms_rows", "mode_switch", "mode_resets", "rms_credits", "mode_refusal"})) begin
         finish_fail($sformatf("unknown test %s", follow_tests[t]));
       end
     end
@@ -3422,7 +3489,11 @@
       if (rms_figures) begin
         report_rms_figures();
       end
+      if (refusal_figures) begin
+        report_refusal_figures();
+      end
       rms_figures = 0;
+      refusal_figures = 0;
     end
     run_finished = 1;
 
--- a/tb/cashel_sfu_tb.f
+++ b/tb/cashel_sfu_tb.f
@@ -1,43 +1,43 @@
 // Cashel-SFU testbench file list
-build/cashel_sfu_eco1/rtl/sfu_pkg.sv
-build/cashel_sfu_eco1/rtl/lib/sfu_clock_gate.sv
-build/cashel_sfu_eco1/rtl/lib/sfu_read_hold.sv
-build/cashel_sfu_eco1/rtl/lib/sfu_reset_sync.sv
-build/cashel_sfu_eco1/rtl/lib/sfu_sram_128x64.sv
-build/cashel_sfu_eco1/rtl/lib/sfu_sram_256x128.sv
-build/cashel_sfu_eco1/rtl/lib/sfu_sync.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_accumulator.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_affine.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_coef.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_exp2.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_normalize.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_operand.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_pass1.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_pass2.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_round.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_scale.sv
-build/cashel_sfu_eco1/rtl/tile/sfu_tile_scaler.sv
-build/cashel_sfu_eco1/rtl/top/sfu_advance.sv
-build/cashel_sfu_eco1/rtl/top/sfu_coef_loader.sv
-build/cashel_sfu_eco1/rtl/top/sfu_coef_port.sv
-build/cashel_sfu_eco1/rtl/top/sfu_collector.sv
-build/cashel_sfu_eco1/rtl/top/sfu_feeder.sv
-build/cashel_sfu_eco1/rtl/top/sfu_in_fifo.sv
-build/cashel_sfu_eco1/rtl/top/sfu_moments.sv
-build/cashel_sfu_eco1/rtl/top/sfu_newton.sv
-build/cashel_sfu_eco1/rtl/top/sfu_param_store.sv
-build/cashel_sfu_eco1/rtl/top/sfu_recip_divider.sv
-build/cashel_sfu_eco1/rtl/top/sfu_reduce_node.sv
-build/cashel_sfu_eco1/rtl/top/sfu_reduction.sv
-build/cashel_sfu_eco1/rtl/top/sfu_regfile.sv
-build/cashel_sfu_eco1/rtl/top/sfu_replay.sv
-build/cashel_sfu_eco1/rtl/top/sfu_row_register.sv
-build/cashel_sfu_eco1/rtl/top/sfu_scalar.sv
-build/cashel_sfu_eco1/rtl/top/sfu_settings.sv
-build/cashel_sfu_eco1/rtl/top/sfu_status_sync.sv
+build/cashel_sfu_900mhz_eco2/rtl/sfu_pkg.sv
+build/cashel_sfu_900mhz_eco2/rtl/lib/sfu_clock_gate.sv
+build/cashel_sfu_900mhz_eco2/rtl/lib/sfu_read_hold.sv
+build/cashel_sfu_900mhz_eco2/rtl/lib/sfu_reset_sync.sv
+build/cashel_sfu_900mhz_eco2/rtl/lib/sfu_sram_128x64.sv
+build/cashel_sfu_900mhz_eco2/rtl/lib/sfu_sram_256x128.sv
+build/cashel_sfu_900mhz_eco2/rtl/lib/sfu_sync.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_accumulator.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_affine.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_coef.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_exp2.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_normalize.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_operand.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_pass1.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_pass2.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_round.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_scale.sv
+build/cashel_sfu_900mhz_eco2/rtl/tile/sfu_tile_scaler.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_advance.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_coef_loader.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_coef_port.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_collector.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_feeder.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_in_fifo.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_moments.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_newton.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_param_store.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_recip_divider.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_reduce_node.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_reduction.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_regfile.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_replay.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_row_register.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_scalar.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_settings.sv
+build/cashel_sfu_900mhz_eco2/rtl/top/sfu_status_sync.sv
 sim/models/ICGx1_ASAP7_75t_L.sv
 sim/models/fakeram7_128x64.sv
 sim/models/fakeram_256x128.sv
-build/cashel_sfu_eco1/rtl/cashel_sfu.sv
-build/cashel_sfu_eco1/tb/cashel_sfu_tb.sv
+build/cashel_sfu_900mhz_eco2/rtl/cashel_sfu.sv
+build/cashel_sfu_900mhz_eco2/tb/cashel_sfu_tb.sv
