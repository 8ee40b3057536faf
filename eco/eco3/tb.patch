--- a/tb/cashel_sfu_tb.sv
+++ b/tb/cashel_sfu_tb.sv
@@ -629,6 +629,8 @@
 
   int latency_worst;
   int latency_rows;
+  int parameter_latency_worst;
+  int parameter_latency_rows;
 
   // Figures of each mode
   localparam int LATENCY_BINS = 128;
@@ -687,10 +689,9 @@
   // Record first output and latency
   task automatic note_first_output(int row);
     longint start;
-    longint ahead;
     int previous;
+    int parameters;
     string origin;
-    string kind;
     int arrival;
     row_first_out[row] = cycle;
     row_seen_out_first[row] = 1;
@@ -699,42 +700,44 @@
       report_error($sformatf("row %0d: first output word before its last input word", row));
       return;
     end
-    // Find the end of the work ahead of the row
+    // Count from the edge that accepted its last word, or from the edge that sent the previous data row's last
+    // result word if that came later, since rows leave in order. Gamma and beta rows in between add nothing.
     previous = row_prev_data[row];
-    ahead = 0;
-    origin = "";
-    if (previous >= 0 && row_seen_out_last[previous]) begin
-      ahead = row_last_out[previous];
-      origin = $sformatf(" row %0d last out %0d;", previous, ahead);
+    start = row_last_in[row];
+    origin = $sformatf(" own last in %0d", start);
+    if (previous >= 0 && row_seen_out_last[previous] && row_last_out[previous] > start) begin
+      start = row_last_out[previous];
+      origin = $sformatf(" row %0d last out %0d, own last in %0d", previous, start, row_last_in[row]);
     end
-
-    // Add the gamma and beta rows in between. Each is written one word per cycle, once the work before
-    // it has ended and its own last word is in.
+    parameters = 0;
     for (int r = previous + 1; r < row; r++) begin
-      if (row_kind[r] != KIND_DATA && row_seen_last[r]) begin
-        if (row_last_in[r] > ahead) begin
-          ahead = row_last_in[r];
-        end
-        ahead += row_words[r];
-        kind = (row_kind[r] == KIND_GAMMA) ? "gamma" : "beta";
-        origin = $sformatf("%s %s row %0d last in %0d, %0d words, ends %0d;", origin, kind, r, row_last_in[r],
-                           row_words[r], ahead);
+      if (row_kind[r] != KIND_DATA) begin
+        parameters++;
       end
     end
-
-    // Count from the later of its last word in and that end
-    start = row_last_in[row];
-    if (ahead > start) begin
-      start = ahead;
+    if (parameters > 0) begin
+      origin = $sformatf("%s, behind %0d gamma or beta rows", origin, parameters);
     end
-    origin = $sformatf("%s own last in %0d", origin, row_last_in[row]);
     row_latency[row] = int'(cycle - start);
     row_latency_valid[row] = 1;
+    if (parameters > 0 && row_free[row]) begin
+      $display("[%0.1f ns] row %0d: latency %0d, first out %0d, reference %0d from%s", $realtime, row,
+               row_latency[row], cycle, start, origin);
+    end else if (parameters > 0) begin
+      $display("[%0.1f ns] row %0d: latency %0d with credits withheld, first out %0d, reference %0d from%s", $realtime,
+               row, row_latency[row], cycle, start, origin);
+    end
     if (row_free[row]) begin
       latency_rows++;
       if (row_latency[row] > latency_worst) begin
         latency_worst = row_latency[row];
       end
+      if (parameters > 0) begin
+        parameter_latency_rows++;
+        if (row_latency[row] > parameter_latency_worst) begin
+          parameter_latency_worst = row_latency[row];
+        end
+      end
       if (row_latency[row] > LATENCY_BOUND) begin
         report_error($sformatf("row %0d: latency %0d cycles with credits free since its first word, bound %0d, first out %0d, reference %0d from%s",
                                row, row_latency[row], LATENCY_BOUND, cycle, start, origin));
@@ -758,6 +761,7 @@
       end
       mode_arrival_count[row_mode[row]][(arrival < LATENCY_BINS) ? arrival : LATENCY_BINS - 1]++;
     end else begin
+      // A row that met a withheld output credit is counted, not held to the bound
       withheld_rows++;
       if (rms_figures && row_rms[row]) begin
         rms_withheld_rows++;
@@ -765,10 +769,6 @@
       if (row_latency[row] > withheld_latency_worst) begin
         withheld_latency_worst = row_latency[row];
       end
-      if (row_latency[row] > LATENCY_BOUND) begin
-        report_error($sformatf("row %0d: latency %0d cycles with credits available, bound %0d, first out %0d, reference %0d from%s",
-                               row, row_latency[row], LATENCY_BOUND, cycle, start, origin));
-      end
     end
 
     // Row interval of a back-to-back pair
@@ -2527,6 +2527,183 @@
     $display("FIGURE reset_cases %0d", sweep_cases);
   endtask
 
+  // Port outputs in the first cycle of a reset
+  // Each reset falls inside a cycle in which the port that it clears is active. The outputs are checked a few ps after
+  // the fall and again just before the next rising edge of the port's clock, where a flop cleared only by that edge
+  // would still hold them.
+  localparam int PORT_RESET_CASES = 30;
+  localparam real PORT_CHECK_NS = 0.005;
+
+  int port_compute_drops;
+  int port_output_drops;
+  int port_config_drops;
+  int port_error_drops;
+  int port_data_drops;
+  bit port_faults_follows;
+
+  task automatic check_compute_ports(string when);
+    if (in_credit !== 1'b0 || out_valid !== 1'b0) begin
+      report_error($sformatf("%s after rst_n fell: in_credit %b, out_valid %b", when, in_credit, out_valid));
+    end
+  endtask
+
+  task automatic check_config_ports(string when);
+    if (cfg_ack !== 1'b0 || cfg_error !== 1'b0 || cfg_rdata !== 32'd0) begin
+      report_error($sformatf("%s after rst_cfg_n fell: cfg_ack %b, cfg_error %b, cfg_rdata %08h", when, cfg_ack,
+                             cfg_error, cfg_rdata));
+    end
+  endtask
+
+  // Drop rst_n at a fraction of the first clk cycle from now in which in_credit is high, and release it at the
+  // minimum length. The rows in flight are lost.
+  task automatic drop_compute_reset(real fraction);
+    real rise;
+    real fall;
+    bit valid;
+    int cycles;
+    cycles = 0;
+    forever begin
+      @(posedge clk);
+      rise = $realtime;
+      #(fraction * period_ns);
+      if (in_credit === 1'b1) begin
+        break;
+      end
+      cycles++;
+      if (cycles > 2000) begin
+        report_error("no clk cycle with in_credit high in 2000 to drop rst_n in");
+        return;
+      end
+    end
+    valid = (out_valid === 1'b1);
+    fall = $realtime;
+    rst_n = 1'b0;
+    drop_upstream();
+    out_index = output_count;
+    accepted_outputs = output_count;
+    port_compute_drops++;
+    port_output_drops += valid;
+    #(PORT_CHECK_NS);
+    check_compute_ports($sformatf("%0.0f ps", PORT_CHECK_NS * 1000.0));
+    #(rise + period_ns - PORT_CHECK_NS - $realtime);
+    check_compute_ports($sformatf("%0.0f ps before the next clk edge", PORT_CHECK_NS * 1000.0));
+    $display("[%0.1f ns] port reset: rst_n fell %s ns into a clk cycle with in_credit high, out_valid %b", $realtime,
+             time_text(fall - rise), valid);
+    #(clear_time(fall + RESET_NS) - $realtime);
+    rst_n = 1'b1;
+  endtask
+
+  // Drop rst_cfg_n an offset into the clk_cfg cycle in which a read is acknowledged, and release it at the minimum
+  // length. A read of ID gives read data, and a read of an unmapped address cfg_error.
+  task automatic drop_config_reset(real offset, bit refused);
+    real rise;
+    real fall;
+    logic [31:0] expect_data;
+    wait_requests_done();
+    expect_data = refused ? 32'd0 : ID_VALUE;
+    push_request(0, refused ? ADDR_UNMAPPED : ADDR_ID, 32'd0, expect_data, refused, 1);
+    @(posedge cfg_ack);
+    rise = $realtime;
+    #(offset);
+    if (cfg_ack !== 1'b1 || cfg_error !== refused || cfg_rdata !== expect_data) begin
+      report_error($sformatf("before rst_cfg_n: cfg_ack %b, cfg_error %b, cfg_rdata %08h, expected 1, %b, %08h", cfg_ack,
+                             cfg_error, cfg_rdata, refused, expect_data));
+    end
+    port_error_drops += (cfg_error === 1'b1);
+    port_data_drops += (cfg_rdata !== 32'd0);
+    fall = $realtime;
+    rst_cfg_n = 1'b0;
+    request_head = request_tail;
+    port_config_drops++;
+    #(PORT_CHECK_NS);
+    check_config_ports($sformatf("%0.0f ps", PORT_CHECK_NS * 1000.0));
+    #(rise + CFG_PERIOD_NS - PORT_CHECK_NS - $realtime);
+    check_config_ports($sformatf("%0.0f ps before the next clk_cfg edge", PORT_CHECK_NS * 1000.0));
+    $display("[%0.1f ns] port reset: rst_cfg_n fell %s ns into the acknowledge of a read of %s", $realtime,
+             time_text(fall - rise), refused ? "an unmapped address" : "ID");
+    #(clear_time(fall + RESET_NS) - $realtime);
+    rst_cfg_n = 1'b1;
+    status_may_be_clear = 3'b111;
+  endtask
+
+  // Send the case's last two data rows again, which leave their results from the first output word on
+  task automatic send_traffic_rows(int first_row, int second_row);
+    wait_fifo_empty();
+    clear_row_records(first_row);
+    out_index = row_out_first[first_row];
+    accepted_outputs = out_index;
+    queue_row(first_row);
+    queue_row(second_row);
+  endtask
+
+  task automatic port_reset_sweep();
+    int first_row;
+    int second_row;
+    real fractions [5];
+    real offsets [8];
+    fractions = '{0.25, 0.05, 0.5, 0.75, 0.95};
+    offsets = '{1.0, 0.2, 2.5, 4.0, 5.5, 7.0, 8.5, 9.5};
+
+    // Take the two full softmax rows that end the case
+    second_row = row_count - 1;
+    first_row = row_count - 2;
+    if (first_row < 0 || row_kind[first_row] != KIND_DATA || row_kind[second_row] != KIND_DATA
+        || row_mode[first_row] != 0 || row_mode[second_row] != 0 || row_words[first_row] != ROW_WORDS_MAX
+        || row_out_first[second_row] != row_out_first[first_row] + row_out_count[first_row]
+        || row_out_first[second_row] + row_out_count[second_row] != output_count) begin
+      finish_fail("the case does not end with two full softmax rows for the port resets");
+    end
+
+    // Drop rst_n in traffic while the second row streams in, and in the credits returned after the last release
+    for (int k = 0; k < PORT_RESET_CASES; k++) begin
+      if (k % 3 != 2) begin
+        send_traffic_rows(first_row, second_row);
+        wait (row_seen_out_first[first_row]);
+        wait_cycles(random_below(RANDOM_RESET, 150));
+      end
+      drop_compute_reset(fractions[(k / 3) % 5]);
+    end
+    send_traffic_rows(first_row, second_row);
+    wait_outputs(output_count);
+    if (!row_seen_out_last[second_row]) begin
+      report_error("the rows sent after the rst_n cases did not complete");
+    end
+    $display("[%0.1f ns] port reset: rows complete after %0d falls of rst_n", $realtime, port_compute_drops);
+
+    // Drop rst_cfg_n in the acknowledge of a read, with read data and with cfg_error
+    for (int k = 0; k < PORT_RESET_CASES; k++) begin
+      drop_config_reset(offsets[(k / 2) % 8], k % 2 == 1);
+    end
+    push_read(ADDR_ID, ID_VALUE);
+    push_read(ADDR_MODE, MODE_DEFAULT);
+    push_read(ADDR_LENGTH, LENGTH_DEFAULT);
+    wait_requests_done();
+    send_traffic_rows(first_row, second_row);
+    wait_outputs(output_count);
+    if (!row_seen_out_last[second_row]) begin
+      report_error("the rows sent after the rst_cfg_n cases did not complete");
+    end
+    $display("[%0.1f ns] port reset: register reads and rows complete after %0d falls of rst_cfg_n", $realtime,
+             port_config_drops);
+
+    $display("FIGURE port_rst_n_falls %0d", port_compute_drops);
+    $display("FIGURE port_rst_n_falls_out_valid %0d", port_output_drops);
+    $display("FIGURE port_rst_cfg_n_falls %0d", port_config_drops);
+    $display("FIGURE port_rst_cfg_n_falls_cfg_error %0d", port_error_drops);
+    $display("FIGURE port_rst_cfg_n_falls_cfg_rdata %0d", port_data_drops);
+    if (port_compute_drops != PORT_RESET_CASES || port_output_drops == 0 || port_config_drops != PORT_RESET_CASES
+        || port_error_drops == 0 || port_data_drops == 0) begin
+      report_error("the port resets did not all fall with in_credit, out_valid, cfg_error and cfg_rdata active");
+    end
+  endtask
+
+  // Report the parameter rows and sweep the port resets after the port_faults case
+  task automatic end_port_faults();
+    $display("FIGURE parameter_rows_latency_worst %0d", parameter_latency_worst);
+    $display("FIGURE parameter_rows_latency_rows %0d", parameter_latency_rows);
+    port_reset_sweep();
+  endtask
+
   // Resets at their minimum length from a random start state
   localparam int REDRAW_SEED_OFFSET = 1000;
 
@@ -2997,6 +3174,9 @@
         end
         if (test_name == "") begin
           test_name = list.substr(start, k - 1);
+        end else if (list.substr(start, k - 1) == "port_faults") begin
+          // Hold port_faults apart, because it runs ahead of the other tests that follow
+          port_faults_follows = 1;
         end else begin
           follow_tests.push_back(list.substr(start, k - 1));
         end
@@ -3037,6 +3217,16 @@
         rms_figures = 1;
         case_name = "rms_workload";
       end
+      "port_faults": begin
+        // Match port_faults run first, and count only its own parameter rows
+        gap_percent = 0;
+        downstream_buffer = 16;
+        first_credit_delay = 3;
+        single_first_credit = 0;
+        error_limit = 256;
+        parameter_latency_worst = 0;
+        parameter_latency_rows = 0;
+      end
       default: begin
         finish_fail($sformatf("unknown test %s", name));
       end
@@ -3328,6 +3518,15 @@
       end
       "settings", "coef_reload", "gamma_beta", "short_rows", "special", "registers": begin
       end
+      "port_faults": begin
+        // Return an output credit in every cycle and send the input back to back, so that every row is held to
+        // the latency bound, and let every port case report before the run stops
+        gap_percent = 0;
+        downstream_buffer = 16;
+        first_credit_delay = 3;
+        single_first_credit = 0;
+        error_limit = 256;
+      end
       "reset_compute": begin
         case_list[0] = "reset";
         reset_kind = RESET_COMPUTE;
@@ -3385,6 +3584,9 @@
       if (test_name == "reset_transfers") begin
         reset_transfer_sweep();
       end
+      if (test_name == "port_faults") begin
+        end_port_faults();
+      end
     end
     if (test_name == "reset_random") begin
       reset_random_run();
@@ -3414,6 +3616,14 @@
       end
     end
 
+    // Run port_faults ahead of the other tests that follow
+    if (port_faults_follows) begin
+      choose_follow_test("port_faults");
+      $display("[%0.1f ns] test port_faults follows with case %s", $realtime, case_name);
+      run_case();
+      end_port_faults();
+    end
+
     // Run the tests that follow, each from both resets with its own case
     foreach (follow_tests[t]) begin
       choose_follow_test(follow_tests[t]);
