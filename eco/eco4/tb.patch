--- a/tb/cashel_sfu_tb.sv
+++ b/tb/cashel_sfu_tb.sv
@@ -2704,6 +2704,120 @@
     port_reset_sweep();
   endtask
 
+  // Segments of the parameter_stream case
+  // A segment is a run of full rows that no drain, idle, load or reset interrupts, with at least one gamma or beta
+  // row in it. It is named after the mode of its data rows and the number of data rows behind each gamma row, or
+  // after rst_n when it opens the case with a data row, before any gamma or beta row is stored. A segment whose
+  // parameter rows all go to one store also names that store and counts the data rows behind each of its rows, as
+  // in rms_gamma_1 or layer_norm_beta_1.
+  bit parameter_stream_follows;
+
+  // One store's single port takes the writes of each parameter row and the reads of the data rows after it in turn
+  localparam int ONE_STORE_ROW_CYCLES = 263;
+
+  function automatic string segment_name(int first_row, int last_row);
+    string mode;
+    int data_rows;
+    int gamma_rows;
+    int beta_rows;
+    mode = row_rms[last_row] ? "rms" : (row_mode[last_row] == 1) ? "layer_norm" : "softmax";
+    if (first_row == 0 && row_kind[0] == KIND_DATA) begin
+      return {mode, "_from_reset"};
+    end
+    data_rows = 0;
+    gamma_rows = 0;
+    beta_rows = 0;
+    for (int r = first_row; r <= last_row; r++) begin
+      data_rows += (row_kind[r] == KIND_DATA);
+      gamma_rows += (row_kind[r] == KIND_GAMMA);
+      beta_rows += (row_kind[r] == KIND_BETA);
+    end
+    if (beta_rows == 0) begin
+      return $sformatf("%s_gamma_%0d", mode, data_rows / gamma_rows);
+    end
+    if (gamma_rows == 0) begin
+      return $sformatf("%s_beta_%0d", mode, data_rows / beta_rows);
+    end
+    return $sformatf("%s_%0d", mode, data_rows / gamma_rows);
+  endfunction
+
+  // Measure each segment from the edge that accepts its first word to the edge that accepts its last
+  task automatic end_parameter_stream();
+    int first_row;
+    int last_row;
+    int rows;
+    int gamma_rows;
+    int beta_rows;
+    int bound;
+    bit full_rows;
+    longint cycles;
+    string name;
+    int segments;
+    int data_rows;
+    int free_rows;
+    int latency;
+    segments = 0;
+    first_row = 0;
+    while (first_row < row_count) begin
+      last_row = first_row;
+      while (last_row + 1 < row_count && !row_blocked_before[last_row + 1]) begin
+        last_row++;
+      end
+      full_rows = 1;
+      gamma_rows = 0;
+      beta_rows = 0;
+      for (int r = first_row; r <= last_row; r++) begin
+        full_rows &= (row_words[r] == ROW_WORDS_MAX);
+        gamma_rows += (row_kind[r] == KIND_GAMMA);
+        beta_rows += (row_kind[r] == KIND_BETA);
+      end
+
+      if (full_rows && gamma_rows + beta_rows > 0) begin
+        name = segment_name(first_row, last_row);
+        rows = last_row - first_row + 1;
+        bound = (gamma_rows == 0 || beta_rows == 0) ? ONE_STORE_ROW_CYCLES : ROW_CYCLES_BOUND;
+        segments++;
+        if (!row_seen_first[first_row] || !row_seen_last[last_row]) begin
+          report_error($sformatf("segment %s: rows %0d to %0d did not all go in", name, first_row, last_row));
+        end else begin
+          cycles = row_last_in[last_row] - row_first_in[first_row] + 1;
+          $display("parameter_stream: segment %s, rows %0d to %0d, %0d cycles from cycle %0d for %0d rows, %0.2f a row",
+                   name, first_row, last_row, cycles, row_first_in[first_row], rows, real'(cycles) / rows);
+          $display("FIGURE parameter_stream_cycles_%s %0d", name, cycles);
+          $display("FIGURE parameter_stream_row_cycles_%s %0.2f", name, real'(cycles) / rows);
+          if (cycles > longint'(bound) * rows) begin
+            report_error($sformatf("segment %s: %0d rows took %0d cycles, %0.2f cycles a row, bound %0d", name, rows,
+                                   cycles, real'(cycles) / rows, bound));
+          end
+        end
+      end
+      first_row = last_row + 1;
+    end
+    if (segments == 0) begin
+      report_error("the case has no segment of full rows with gamma or beta rows");
+    end
+
+    // Hold every data row to the latency bound
+    data_rows = 0;
+    free_rows = 0;
+    latency = 0;
+    for (int r = 0; r < row_count; r++) begin
+      if (row_kind[r] == KIND_DATA) begin
+        data_rows++;
+        if (row_latency_valid[r] && row_free[r]) begin
+          free_rows++;
+          if (row_latency[r] > latency) begin
+            latency = row_latency[r];
+          end
+        end
+      end
+    end
+    $display("FIGURE parameter_stream_latency_worst %0d", latency);
+    if (free_rows != data_rows) begin
+      report_error($sformatf("only %0d of %0d data rows ran with output credits available", free_rows, data_rows));
+    end
+  endtask
+
   // Resets at their minimum length from a random start state
   localparam int REDRAW_SEED_OFFSET = 1000;
 
@@ -3177,6 +3291,9 @@
         end else if (list.substr(start, k - 1) == "port_faults") begin
           // Hold port_faults apart, because it runs ahead of the other tests that follow
           port_faults_follows = 1;
+        end else if (list.substr(start, k - 1) == "parameter_stream") begin
+          // Hold parameter_stream apart too, and run it after port_faults
+          parameter_stream_follows = 1;
         end else begin
           follow_tests.push_back(list.substr(start, k - 1));
         end
@@ -3227,6 +3344,13 @@
         parameter_latency_worst = 0;
         parameter_latency_rows = 0;
       end
+      "parameter_stream": begin
+        gap_percent = 0;
+        downstream_buffer = 16;
+        first_credit_delay = 3;
+        single_first_credit = 0;
+        error_limit = 256;
+      end
       default: begin
         finish_fail($sformatf("unknown test %s", name));
       end
@@ -3527,6 +3651,15 @@
         single_first_credit = 0;
         error_limit = 256;
       end
+      "parameter_stream": begin
+        // Send the input back to back and return an output credit in every cycle, so that every segment can run at
+        // its bound on cycles a row and every data row is held to the latency bound
+        gap_percent = 0;
+        downstream_buffer = 16;
+        first_credit_delay = 3;
+        single_first_credit = 0;
+        error_limit = 256;
+      end
       "reset_compute": begin
         case_list[0] = "reset";
         reset_kind = RESET_COMPUTE;
@@ -3587,6 +3720,9 @@
       if (test_name == "port_faults") begin
         end_port_faults();
       end
+      if (test_name == "parameter_stream") begin
+        end_parameter_stream();
+      end
     end
     if (test_name == "reset_random") begin
       reset_random_run();
@@ -3624,6 +3760,14 @@
       end_port_faults();
     end
 
+    // Run parameter_stream after port_faults
+    if (parameter_stream_follows) begin
+      choose_follow_test("parameter_stream");
+      $display("[%0.1f ns] test parameter_stream follows with case %s", $realtime, case_name);
+      run_case();
+      end_parameter_stream();
+    end
+
     // Run the tests that follow, each from both resets with its own case
     foreach (follow_tests[t]) begin
       choose_follow_test(follow_tests[t]);
