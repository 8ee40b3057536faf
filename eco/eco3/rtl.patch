--- a/rtl/cashel_sfu.sv
+++ b/rtl/cashel_sfu.sv
@@ -79,8 +79,7 @@
   logic                hold_rows;
   logic                pipeline_empty;
   logic                replay_empty;
-  logic                row_register_idle;
-  logic                store_idle;
+  logic                store_free;
   logic                collector_empty;
   logic                store_write;
   logic [6:0]          store_index;
@@ -102,8 +101,7 @@
   // Row buffers
   logic                allocate;
   logic [1:0]          allocate_buffer;
-  logic                allocate_gamma;
-  logic                allocate_beta;
+  logic                allocate_mode;
   logic                complete;
   logic [1:0]          complete_buffer;
   logic                complete_mode;
@@ -173,16 +171,12 @@
   logic [1:0]          p2_buffer;
   logic                p2_use_gamma;
   logic                p2_use_beta;
-  logic                store_gamma;
-  logic                store_beta;
   logic [127:0]        p2_gamma;
   logic [127:0]        p2_beta;
 
   // Gamma and beta stores
   logic                gamma_stored;
   logic                beta_stored;
-  logic                gamma_start;
-  logic                beta_start;
   logic                direct_gamma_start;
   logic                direct_beta_start;
   logic                direct_gamma;
@@ -327,11 +321,10 @@
     .desc_epsilon(desc_epsilon),
     .hold_rows(hold_rows),
     .buffer_busy(buffer_busy),
-    .store_idle(store_idle),
+    .store_free(store_free),
     .allocate(allocate),
     .allocate_buffer(allocate_buffer),
-    .allocate_gamma(allocate_gamma),
-    .allocate_beta(allocate_beta),
+    .allocate_mode(allocate_mode),
     .complete(complete),
     .complete_buffer(complete_buffer),
     .complete_mode(complete_mode),
@@ -790,8 +783,7 @@
     .scan_en(scan_en),
     .allocate(allocate),
     .allocate_buffer(allocate_buffer),
-    .allocate_gamma(allocate_gamma),
-    .allocate_beta(allocate_beta),
+    .allocate_mode(allocate_mode),
     .complete(complete),
     .complete_buffer(complete_buffer),
     .complete_mode(complete_mode),
@@ -804,8 +796,7 @@
     .result_buffer(result_buffer),
     .gamma_stored(gamma_stored),
     .beta_stored(beta_stored),
-    .gamma_start(gamma_start),
-    .beta_start(beta_start),
+    .store_free(store_free),
     .buffer_read(buffer_read),
     .buffer_address(buffer_read_address),
     .buffer0_data(buffer0_data),
@@ -821,8 +812,6 @@
     .p2_buffer(p2_buffer),
     .p2_use_gamma(p2_use_gamma),
     .p2_use_beta(p2_use_beta),
-    .store_gamma(store_gamma),
-    .store_beta(store_beta),
     .empty(replay_empty)
   );
 
@@ -851,19 +840,14 @@
     .gamma_read_use(gamma_read_use),
     .beta_read_valid(beta_read_valid),
     .beta_read_first(beta_read_first),
-    .beta_read_use(beta_read_use),
-    .idle(row_register_idle)
+    .beta_read_use(beta_read_use)
   );
 
-  assign store_idle = replay_empty & row_register_idle;
-
   sfu_param_store u_param_store (
     .clk(clk),
     .rst_n(rst_sync_n),
     .advance(advance),
     .scan_en(scan_en),
-    .gamma_start(gamma_start),
-    .beta_start(beta_start),
     .direct_gamma_start(direct_gamma_start),
     .direct_beta_start(direct_beta_start),
     .gamma_stored(gamma_stored),
@@ -874,10 +858,6 @@
     .beta_read_valid(beta_read_valid),
     .beta_read_first(beta_read_first),
     .beta_read_use(beta_read_use),
-    .store_gamma(store_gamma),
-    .store_beta(store_beta),
-    .store_first(p2_first),
-    .store_data(p2_x),
     .direct_gamma(direct_gamma),
     .direct_beta(direct_beta),
     .direct_index(buffer_write_address),
--- a/rtl/top/sfu_feeder.sv
+++ b/rtl/top/sfu_feeder.sv
@@ -24,12 +24,11 @@
 
   input  logic         hold_rows,
   input  logic [2:0]   buffer_busy,
-  input  logic         store_idle,
+  input  logic         store_free,
 
   output logic         allocate,
   output logic [1:0]   allocate_buffer,
-  output logic         allocate_gamma,
-  output logic         allocate_beta,
+  output logic         allocate_mode,
   output logic         complete,
   output logic [1:0]   complete_buffer,
   output logic         complete_mode,
@@ -68,7 +67,6 @@
 
   logic                     row_gamma;
   logic                     row_beta;
-  logic                     row_direct;
   logic                     row_mode;
   logic                     row_rms;
   logic [11:0]              row_length;
@@ -83,7 +81,6 @@
   logic                     word_gamma;
   logic                     word_beta;
   logic                     word_data;
-  logic                     word_direct;
   logic                     word_mode;
   logic                     word_rms;
   logic [11:0]              word_length;
@@ -123,9 +120,6 @@
   assign word_beta = head_first ? (head_type == sfu_pkg::TYPE_BETA) : row_beta;
   assign word_data = !word_gamma && !word_beta;
 
-  // Write a gamma or beta row straight into its store when no earlier row can still read the store. It then takes
-  // no row buffer and no replay, so that a short row behind it does not wait for the replay of a long one.
-  assign word_direct = head_first ? ((word_gamma || word_beta) && store_idle) : row_direct;
   assign word_mode = head_first ? desc_mode : row_mode;
   assign word_rms = head_first ? desc_rms : row_rms;
   assign word_length = head_first ? desc_length : row_length;
@@ -153,7 +147,10 @@
     endcase
   end
 
-  assign start_blocked = head_first && (hold_rows || (fill_busy && !word_direct) || (word_data && (start_interval != '0)));
+  // A gamma or beta row goes straight into its store, so it waits until no earlier layer-norm or RMS row still has to
+  // read the stores. Holding it at the FIFO head keeps every later row behind it.
+  assign start_blocked = head_first && (hold_rows || (word_data && (fill_busy || (start_interval != '0)))
+                                        || (!word_data && !store_free));
 
   // Space the ends of data rows as well, because a long row followed by a short one would bring two results to the
   // scalar unit closer than its interval even with the starts spaced.
@@ -168,11 +165,9 @@
     if (!rst_n) begin
       row_gamma <= 1'b0;
       row_beta <= 1'b0;
-      row_direct <= 1'b0;
     end else if (take_first) begin
       row_gamma <= word_gamma;
       row_beta <= word_beta;
-      row_direct <= word_direct;
     end
   end
 
@@ -205,7 +200,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_buffer <= 2'd0;
-    end else if (take_last && !word_direct) begin
+    end else if (take_last && word_data) begin
       fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
     end
   end
@@ -233,6 +228,7 @@
   end
 
   // Flag the row type and length
+  // Any row past the last stored word is too long, and only a data row must match LENGTH.
   assign expected_last = 8'((word_length - 12'd1) >> 3);
 
   always_ff @(posedge clk) begin
@@ -240,7 +236,7 @@
       length_error_pulse <= 1'b0;
       type_error_pulse <= 1'b0;
     end else begin
-      length_error_pulse <= take_last && (!word_stored || (word_index[7:0] != expected_last));
+      length_error_pulse <= take_last && (!word_stored || (word_data && (word_index[7:0] != expected_last)));
       type_error_pulse <= take_first && (head_type == 2'b11);
     end
   end
@@ -255,10 +251,10 @@
       stage_beta <= 1'b0;
     end else if (advance) begin
       stage_p1_valid <= pop && word_data && (word_stored || head_last);
-      stage_write <= pop && word_stored && !word_direct;
-      stage_end <= take_last && !word_direct;
-      stage_gamma <= pop && word_stored && word_direct && word_gamma;
-      stage_beta <= pop && word_stored && word_direct && word_beta;
+      stage_write <= pop && word_stored && word_data;
+      stage_end <= take_last && word_data;
+      stage_gamma <= pop && word_stored && word_gamma;
+      stage_beta <= pop && word_stored && word_beta;
     end
   end
 
@@ -281,10 +277,9 @@
   end
 
   // Hand the buffer to the replay
-  assign allocate = take_first && !word_direct;
+  assign allocate = take_first && word_data;
   assign allocate_buffer = fill_buffer;
-  assign allocate_gamma = word_gamma;
-  assign allocate_beta = word_beta;
+  assign allocate_mode = word_mode;
   assign complete = advance && stage_end;
   assign complete_buffer = stage_buffer;
   assign complete_mode = row_mode;
@@ -298,9 +293,9 @@
   assign buffer_address = stage_address;
   assign buffer_data = stage_data;
 
-  // Write a direct row to its store, at the same address and from the same register
-  assign direct_gamma_start = take_first && word_direct && word_gamma;
-  assign direct_beta_start = take_first && word_direct && word_beta;
+  // Write a gamma or beta row to its store, at the same address and from the same register
+  assign direct_gamma_start = take_first && word_gamma;
+  assign direct_beta_start = take_first && word_beta;
   assign direct_gamma = advance && stage_gamma;
   assign direct_beta = advance && stage_beta;
 
--- a/rtl/top/sfu_in_fifo.sv
+++ b/rtl/top/sfu_in_fifo.sv
@@ -53,6 +53,7 @@
   logic                  credits_start;
   logic [3:0]            owed;
   logic [3:0]            owed_total;
+  logic                  credit_q;
 
   // Register the west port
   sfu_clock_gate u_port_gate (
@@ -148,12 +149,15 @@
     if (!rst_n) begin
       credits_started <= 1'b0;
       owed <= 4'd0;
-      in_credit <= 1'b0;
+      credit_q <= 1'b0;
     end else begin
       credits_started <= credits_enable;
       owed <= owed_total - {3'd0, (owed_total != 4'd0)};
-      in_credit <= (owed_total != 4'd0);
+      credit_q <= (owed_total != 4'd0);
     end
   end
 
+  // Drop the credit as soon as the reset is asserted, ahead of the next edge
+  assign in_credit = credit_q & rst_n;
+
 endmodule
--- a/rtl/top/sfu_param_store.sv
+++ b/rtl/top/sfu_param_store.sv
@@ -6,8 +6,6 @@
   input  logic         advance,
   input  logic         scan_en,
 
-  input  logic         gamma_start,
-  input  logic         beta_start,
   input  logic         direct_gamma_start,
   input  logic         direct_beta_start,
   output logic         gamma_stored,
@@ -20,11 +18,6 @@
   input  logic         beta_read_first,
   input  logic         beta_read_use,
 
-  input  logic         store_gamma,
-  input  logic         store_beta,
-  input  logic         store_first,
-  input  logic [127:0] store_data,
-
   input  logic         direct_gamma,
   input  logic         direct_beta,
   input  logic [7:0]   direct_index,
@@ -48,14 +41,6 @@
   localparam logic [127:0] GAMMA_DEFAULT = {8{16'h3F80}};
   localparam logic [127:0] BETA_DEFAULT = '0;
 
-  logic         write_gamma;
-  logic         write_beta;
-  logic [7:0]   write_index;
-  logic [7:0]   write_next;
-  logic         direct;
-  logic [7:0]   write_address;
-  logic [127:0] write_data;
-
   logic         gamma_read;
   logic [7:0]   gamma_index;
   logic [7:0]   gamma_next;
@@ -72,16 +57,16 @@
   logic [127:0] beta_hold_data;
   logic         beta_lane_clk;
 
-  // Set the valid flags as the first row of each kind replays after reset
+  // Set the valid flags as the first row of each kind arrives after reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       gamma_stored <= 1'b0;
       beta_stored <= 1'b0;
     end else begin
-      if (gamma_start || direct_gamma_start) begin
+      if (direct_gamma_start) begin
         gamma_stored <= 1'b1;
       end
-      if (beta_start || direct_beta_start) begin
+      if (direct_beta_start) begin
         beta_stored <= 1'b1;
       end
     end
@@ -102,31 +87,16 @@
     end
   end
 
-  // Write gamma and beta rows as they replay
-  assign write_gamma = advance & store_gamma;
-  assign write_beta = advance & store_beta;
-  assign write_next = store_first ? 8'd0 : write_index;
-
-  // Take a direct row from the feeder, which writes only while the replay is idle
-  assign direct = direct_gamma | direct_beta;
-  assign write_address = direct ? direct_index : write_next;
-  assign write_data = direct ? direct_data : store_data;
-
-  always_ff @(posedge clk) begin
-    if (write_gamma || write_beta) begin
-      write_index <= write_next + 8'd1;
-    end
-  end
-
   // Store ports
-  assign gamma_enable = write_gamma | direct_gamma | gamma_read;
-  assign gamma_write = write_gamma | direct_gamma;
-  assign gamma_address = (write_gamma | direct_gamma) ? write_address : gamma_next;
-  assign gamma_write_data = write_data;
-  assign beta_enable = write_beta | direct_beta | beta_read;
-  assign beta_write = write_beta | direct_beta;
-  assign beta_address = (write_beta | direct_beta) ? write_address : beta_next;
-  assign beta_write_data = write_data;
+  // The feeder writes a row only once no earlier row still has to read the store, so a write never meets a read.
+  assign gamma_enable = direct_gamma | gamma_read;
+  assign gamma_write = direct_gamma;
+  assign gamma_address = direct_gamma ? direct_index : gamma_next;
+  assign gamma_write_data = direct_data;
+  assign beta_enable = direct_beta | beta_read;
+  assign beta_write = direct_beta;
+  assign beta_address = direct_beta ? direct_index : beta_next;
+  assign beta_write_data = direct_data;
 
   // Capture the reads
   sfu_read_hold #(.WIDTH(128)) u_gamma_hold (
--- a/rtl/top/sfu_regfile.sv
+++ b/rtl/top/sfu_regfile.sv
@@ -94,6 +94,9 @@
   logic        coef_done;
   logic        coef_abort;
   logic        compute_reset_seen;
+  logic        ack_q;
+  logic        error_q;
+  logic [31:0] rdata_q;
   logic        local_done;
   logic        local_error;
   logic        access_done;
@@ -233,16 +236,21 @@
   // Drive the acknowledge for one cycle
   always_ff @(posedge clk_cfg) begin
     if (reset) begin
-      cfg_ack <= 1'b0;
-      cfg_error <= 1'b0;
-      cfg_rdata <= 32'd0;
+      ack_q <= 1'b0;
+      error_q <= 1'b0;
+      rdata_q <= 32'd0;
     end else begin
-      cfg_ack <= access_done;
-      cfg_error <= access_error;
-      cfg_rdata <= (local_done && !cfg_write) ? read_value : 32'd0;
+      ack_q <= access_done;
+      error_q <= access_error;
+      rdata_q <= (local_done && !cfg_write) ? read_value : 32'd0;
     end
   end
 
+  // Drop the response as soon as the reset is asserted, ahead of the next edge
+  assign cfg_ack = ack_q & rst_cfg_n;
+  assign cfg_error = error_q & rst_cfg_n;
+  assign cfg_rdata = rdata_q & {32{rst_cfg_n}};
+
   // Send settings to the compute side
   assign settings_send = settings_pending && settings_quiet && !compute_in_reset && !divider_busy && !settings_write_now;
 
--- a/rtl/top/sfu_replay.sv
+++ b/rtl/top/sfu_replay.sv
@@ -8,8 +8,7 @@
 
   input  logic         allocate,
   input  logic [1:0]   allocate_buffer,
-  input  logic         allocate_gamma,
-  input  logic         allocate_beta,
+  input  logic         allocate_mode,
   input  logic         complete,
   input  logic [1:0]   complete_buffer,
   input  logic         complete_mode,
@@ -24,8 +23,7 @@
 
   input  logic         gamma_stored,
   input  logic         beta_stored,
-  output logic         gamma_start,
-  output logic         beta_start,
+  output logic         store_free,
 
   output logic [2:0]   buffer_read,
   output logic [7:0]   buffer_address,
@@ -44,8 +42,6 @@
   output logic [1:0]   p2_buffer,
   output logic         p2_use_gamma,
   output logic         p2_use_beta,
-  output logic         store_gamma,
-  output logic         store_beta,
 
   output logic         empty
 );
@@ -54,17 +50,13 @@
   localparam int READ_LATENCY = 2;
   localparam int READY_DELAY = sfu_pkg::SCALAR_LATENCY - READ_LATENCY - 1;
 
-  // Gamma and beta rows are written to their store from the spine register, ahead of the stage at which data
-  // rows read it. Such a row waits for the last read of the rows before it, and the rows after it need no wait.
-  localparam int PARAM_READ_LATENCY = 2;
-  localparam logic [2:0] GAMMA_WAIT = 3'(sfu_pkg::GAMMA_OFFSET - PARAM_READ_LATENCY - 1);
-  localparam logic [2:0] BETA_WAIT = 3'(sfu_pkg::BETA_OFFSET - PARAM_READ_LATENCY - 1);
+  // A data row reads the beta store BETA_OFFSET cycles after it reads its buffer, and a gamma or beta row writes its
+  // store one cycle after the feeder takes each word, so the stores stay taken that long after a row ends its replay.
+  localparam logic [3:0] STORE_WAIT = 4'(sfu_pkg::BETA_OFFSET - 1);
 
   logic [2:0]             busy;
   logic [2:0]             stored;
   logic [2:0]             ready;
-  logic [2:0]             row_is_gamma;
-  logic [2:0]             row_is_beta;
   logic                   row_mode [3];
   logic [2:0]             row_nan_flag;
   logic [11:0]            row_length [3];
@@ -83,25 +75,19 @@
   logic [7:0]             index;
   logic [7:0]             last_index;
   logic                   final_word;
-  logic                   current_gamma;
-  logic                   current_beta;
   logic                   current_mode;
   logic [11:0]            current_length;
   logic                   current_use_gamma;
   logic                   current_use_beta;
-  logic [2:0]             gamma_wait;
-  logic [2:0]             beta_wait;
+  logic [1:0]             readers;
+  logic [3:0]             store_wait;
 
   logic                   ending;
   logic                   slot_free;
   logic [1:0]             candidate;
-  logic                   candidate_gamma;
-  logic                   candidate_beta;
   logic                   candidate_mode;
   logic [11:0]            candidate_length;
   logic [7:0]             candidate_last_index;
-  logic                   gamma_blocked;
-  logic                   beta_blocked;
   logic                   candidate_ready;
   logic                   start;
   logic [8:0]             full_words;
@@ -114,8 +100,6 @@
   logic [1:0]             stage1_buffer;
   logic [7:0]             stage1_lanes;
   logic                   stage1_mode;
-  logic                   stage1_gamma;
-  logic                   stage1_beta;
   logic                   stage1_use_gamma;
   logic                   stage1_use_beta;
   logic                   stage1_nan;
@@ -148,7 +132,7 @@
   assign ready_pulse = advance && ready_line[READY_DELAY-1];
 
   // Give the prediction to the oldest data row still waiting for one
-  assign waiting = busy & ~row_is_gamma & ~row_is_beta & ~ready;
+  assign waiting = busy & ~ready;
 
   always_comb begin
     if (pick(waiting, pointer)) begin
@@ -192,11 +176,7 @@
     endcase
   end
 
-  assign candidate_gamma = pick(row_is_gamma, candidate);
-  assign candidate_beta = pick(row_is_beta, candidate);
-  assign gamma_blocked = (gamma_wait != 3'd0) || (active && current_use_gamma);
-  assign beta_blocked = (beta_wait != 3'd0) || (active && current_use_beta);
-  assign candidate_ready = candidate_gamma ? !gamma_blocked : (candidate_beta ? !beta_blocked : pick(ready, candidate));
+  assign candidate_ready = pick(ready, candidate);
   assign start = advance && slot_free && pick(busy, candidate) && pick(stored, candidate) && candidate_ready;
 
   // Row table
@@ -206,13 +186,9 @@
         busy[buffer] <= 1'b0;
         stored[buffer] <= 1'b0;
         ready[buffer] <= 1'b0;
-        row_is_gamma[buffer] <= 1'b0;
-        row_is_beta[buffer] <= 1'b0;
       end else begin
         if (allocate && (allocate_buffer == 2'(buffer))) begin
           busy[buffer] <= 1'b1;
-          row_is_gamma[buffer] <= allocate_gamma;
-          row_is_beta[buffer] <= allocate_beta;
         end else if (advance && ending && (pointer == 2'(buffer))) begin
           busy[buffer] <= 1'b0;
         end
@@ -266,8 +242,6 @@
       pointer <= 2'd0;
       index <= 8'd0;
       final_word <= 1'b0;
-      gamma_wait <= 3'd0;
-      beta_wait <= 3'd0;
     end else if (advance) begin
       if (start) begin
         active <= 1'b1;
@@ -282,35 +256,38 @@
       if (ending) begin
         pointer <= next1;
       end
-      if (ending && current_use_gamma) begin
-        gamma_wait <= GAMMA_WAIT;
-      end else if (gamma_wait != 3'd0) begin
-        gamma_wait <= gamma_wait - 3'd1;
-      end
-      if (ending && current_use_beta) begin
-        beta_wait <= BETA_WAIT;
-      end else if (beta_wait != 3'd0) begin
-        beta_wait <= beta_wait - 3'd1;
+    end
+  end
+
+  // Count the layer-norm and RMS rows that still have to read the gamma and beta stores
+  // A row counts from its first word, before it knows whether the stores hold rows, so that a gamma or beta row
+  // behind it never changes what it reads.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      readers <= 2'd0;
+      store_wait <= 4'd0;
+    end else begin
+      readers <= readers + 2'(allocate && allocate_mode) - 2'(advance && ending && current_mode);
+      if (advance && ending && current_mode) begin
+        store_wait <= STORE_WAIT;
+      end else if (advance && (store_wait != 4'd0)) begin
+        store_wait <= store_wait - 4'd1;
       end
     end
   end
 
+  assign store_free = (readers == 2'd0) && (store_wait == 4'd0);
+
   always_ff @(posedge clk) begin
     if (start) begin
       last_index <= candidate_last_index;
-      current_gamma <= candidate_gamma;
-      current_beta <= candidate_beta;
       current_mode <= candidate_mode;
       current_length <= candidate_length;
-      current_use_gamma <= candidate_mode && gamma_stored && !candidate_gamma && !candidate_beta;
-      current_use_beta <= candidate_mode && beta_stored && !candidate_gamma && !candidate_beta;
+      current_use_gamma <= candidate_mode && gamma_stored;
+      current_use_beta <= candidate_mode && beta_stored;
     end
   end
 
-  // Mark the stores valid as their rows start, so that every later row reads them.
-  assign gamma_start = start && candidate_gamma;
-  assign beta_start = start && candidate_beta;
-
   // Read the row buffer
   assign buffer_read[0] = advance && active && (pointer == 2'd0);
   assign buffer_read[1] = advance && active && (pointer == 2'd1);
@@ -330,13 +307,9 @@
     if (!rst_n) begin
       stage1_valid <= 1'b0;
       p2_valid <= 1'b0;
-      store_gamma <= 1'b0;
-      store_beta <= 1'b0;
     end else if (advance) begin
       stage1_valid <= active;
-      p2_valid <= stage1_valid && !stage1_gamma && !stage1_beta;
-      store_gamma <= stage1_valid && stage1_gamma;
-      store_beta <= stage1_valid && stage1_beta;
+      p2_valid <= stage1_valid;
     end
   end
 
@@ -347,8 +320,6 @@
       stage1_buffer <= pointer;
       stage1_lanes <= lanes;
       stage1_mode <= current_mode;
-      stage1_gamma <= current_gamma;
-      stage1_beta <= current_beta;
       stage1_use_gamma <= current_use_gamma;
       stage1_use_beta <= current_use_beta;
       p2_first <= stage1_first;
@@ -384,7 +355,7 @@
     .data(read_data)
   );
 
-  // Spine register to the tiles and to the gamma and beta stores
+  // Spine register to the tiles
   sfu_clock_gate u_spine_gate (
     .clk(clk),
     .enable(advance & stage1_valid),
@@ -396,6 +367,6 @@
     p2_x <= read_data;
   end
 
-  assign empty = !(|busy) && !active && !stage1_valid && !p2_valid && !store_gamma && !store_beta;
+  assign empty = !(|busy) && !active && !stage1_valid && !p2_valid;
 
 endmodule
--- a/rtl/top/sfu_row_register.sv
+++ b/rtl/top/sfu_row_register.sv
@@ -29,9 +29,7 @@
   output logic        gamma_read_use,
   output logic        beta_read_valid,
   output logic        beta_read_first,
-  output logic        beta_read_use,
-
-  output logic        idle
+  output logic        beta_read_use
 );
 
   // Stages are counted in cycles after the element is at the tiles, and a store read takes two cycles to reach them.
@@ -187,7 +185,4 @@
   assign beta_read_first = stage_first[BETA_STAGE];
   assign beta_read_use = stage_use_beta[BETA_STAGE];
 
-  // Report when no store read is still to come
-  assign idle = !(|stage_valid);
-
 endmodule
