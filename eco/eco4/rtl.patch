--- a/rtl/cashel_sfu.sv
+++ b/rtl/cashel_sfu.sv
@@ -79,7 +79,10 @@
   logic                hold_rows;
   logic                pipeline_empty;
   logic                replay_empty;
-  logic                store_free;
+  logic                gamma_direct;
+  logic                beta_direct;
+  logic                gamma_late;
+  logic                beta_late;
   logic                collector_empty;
   logic                store_write;
   logic [6:0]          store_index;
@@ -108,6 +111,10 @@
   logic [11:0]         complete_length;
   logic [7:0]          complete_last_index;
   logic [2:0]          buffer_busy;
+  logic [2:0]          buffer_held;
+  logic                park_gamma;
+  logic                park_beta;
+  logic                parked;
   logic [2:0]          buffer_write;
   logic [7:0]          buffer_write_address;
   logic [127:0]        buffer_write_data;
@@ -177,6 +184,37 @@
   // Gamma and beta stores
   logic                gamma_stored;
   logic                beta_stored;
+  logic                gamma_reader_add;
+  logic                beta_reader_add;
+  logic                gamma_reader_end;
+  logic                beta_reader_end;
+  logic                gamma_reader_active;
+  logic                beta_reader_active;
+  logic [7:0]          reader_remaining;
+  logic                gamma_read_near;
+  logic                beta_read_near;
+  logic [1:0]          gamma_parked;
+  logic [1:0]          gamma_copied;
+  logic                gamma_copying;
+  logic [7:0]          gamma_copy_index;
+  logic [1:0]          beta_parked;
+  logic [1:0]          beta_copied;
+  logic                beta_copying;
+  logic [7:0]          beta_copy_index;
+  logic [2:0]          gamma_held;
+  logic [2:0]          beta_held;
+  logic [2:0]          gamma_copy_read;
+  logic [2:0]          beta_copy_read;
+  logic [7:0]          gamma_copy_read_address;
+  logic [7:0]          beta_copy_read_address;
+  logic [2:0]          copy_read;
+  logic [7:0]          copy_address [3];
+  logic                gamma_copy_write;
+  logic [7:0]          gamma_copy_address;
+  logic [127:0]        gamma_write_word;
+  logic                beta_copy_write;
+  logic [7:0]          beta_copy_address;
+  logic [127:0]        beta_write_word;
   logic                direct_gamma_start;
   logic                direct_beta_start;
   logic                direct_gamma;
@@ -320,12 +358,18 @@
     .desc_recip_mean(desc_recip_mean),
     .desc_epsilon(desc_epsilon),
     .hold_rows(hold_rows),
-    .buffer_busy(buffer_busy),
-    .store_free(store_free),
+    .buffer_busy(buffer_busy | buffer_held),
+    .gamma_direct(gamma_direct),
+    .beta_direct(beta_direct),
+    .gamma_late(gamma_late),
+    .beta_late(beta_late),
     .allocate(allocate),
     .allocate_buffer(allocate_buffer),
     .allocate_mode(allocate_mode),
+    .park_gamma(park_gamma),
+    .park_beta(park_beta),
     .complete(complete),
+    .parked(parked),
     .complete_buffer(complete_buffer),
     .complete_mode(complete_mode),
     .complete_length(complete_length),
@@ -356,27 +400,27 @@
   // Row buffers
   sfu_sram_256x128 u_rowbuf0 (
     .clk(clk),
-    .enable(buffer_write[0] | buffer_read[0]),
+    .enable(buffer_write[0] | buffer_read[0] | copy_read[0]),
     .write(buffer_write[0]),
-    .address(buffer_write[0] ? buffer_write_address : buffer_read_address),
+    .address(buffer_write[0] ? buffer_write_address : (copy_read[0] ? copy_address[0] : buffer_read_address)),
     .write_data(buffer_write_data),
     .read_data(buffer0_data)
   );
 
   sfu_sram_256x128 u_rowbuf1 (
     .clk(clk),
-    .enable(buffer_write[1] | buffer_read[1]),
+    .enable(buffer_write[1] | buffer_read[1] | copy_read[1]),
     .write(buffer_write[1]),
-    .address(buffer_write[1] ? buffer_write_address : buffer_read_address),
+    .address(buffer_write[1] ? buffer_write_address : (copy_read[1] ? copy_address[1] : buffer_read_address)),
     .write_data(buffer_write_data),
     .read_data(buffer1_data)
   );
 
   sfu_sram_256x128 u_rowbuf2 (
     .clk(clk),
-    .enable(buffer_write[2] | buffer_read[2]),
+    .enable(buffer_write[2] | buffer_read[2] | copy_read[2]),
     .write(buffer_write[2]),
-    .address(buffer_write[2] ? buffer_write_address : buffer_read_address),
+    .address(buffer_write[2] ? buffer_write_address : (copy_read[2] ? copy_address[2] : buffer_read_address)),
     .write_data(buffer_write_data),
     .read_data(buffer2_data)
   );
@@ -796,7 +840,21 @@
     .result_buffer(result_buffer),
     .gamma_stored(gamma_stored),
     .beta_stored(beta_stored),
-    .store_free(store_free),
+    .gamma_reader_add(gamma_reader_add),
+    .beta_reader_add(beta_reader_add),
+    .gamma_reader_end(gamma_reader_end),
+    .beta_reader_end(beta_reader_end),
+    .gamma_reader_active(gamma_reader_active),
+    .beta_reader_active(beta_reader_active),
+    .reader_remaining(reader_remaining),
+    .gamma_parked(gamma_parked),
+    .gamma_copied(gamma_copied),
+    .gamma_copying(gamma_copying),
+    .gamma_copy_index(gamma_copy_index),
+    .beta_parked(beta_parked),
+    .beta_copied(beta_copied),
+    .beta_copying(beta_copying),
+    .beta_copy_index(beta_copy_index),
     .buffer_read(buffer_read),
     .buffer_address(buffer_read_address),
     .buffer0_data(buffer0_data),
@@ -840,9 +898,85 @@
     .gamma_read_use(gamma_read_use),
     .beta_read_valid(beta_read_valid),
     .beta_read_first(beta_read_first),
-    .beta_read_use(beta_read_use)
+    .beta_read_use(beta_read_use),
+    .gamma_read_near(gamma_read_near),
+    .beta_read_near(beta_read_near)
   );
 
+  // Copies of parked gamma and beta rows into their stores
+  sfu_param_copy u_gamma_copy (
+    .clk(clk),
+    .rst_n(rst_sync_n),
+    .advance(advance),
+    .scan_en(scan_en),
+    .park(park_gamma),
+    .park_buffer(allocate_buffer),
+    .parked(parked),
+    .parked_buffer(complete_buffer),
+    .parked_last_index(complete_last_index),
+    .held(gamma_held),
+    .reader_add(gamma_reader_add),
+    .reader_end(gamma_reader_end),
+    .reader_active(gamma_reader_active),
+    .reader_remaining(reader_remaining),
+    .read_near(gamma_read_near),
+    .direct(gamma_direct),
+    .late(gamma_late),
+    .parked_count(gamma_parked),
+    .copied_count(gamma_copied),
+    .copying(gamma_copying),
+    .copy_index(gamma_copy_index),
+    .buffer_read(gamma_copy_read),
+    .buffer_address(gamma_copy_read_address),
+    .buffer0_data(buffer0_data),
+    .buffer1_data(buffer1_data),
+    .buffer2_data(buffer2_data),
+    .direct_data(buffer_write_data),
+    .store_write(gamma_copy_write),
+    .store_address(gamma_copy_address),
+    .store_data(gamma_write_word)
+  );
+
+  sfu_param_copy u_beta_copy (
+    .clk(clk),
+    .rst_n(rst_sync_n),
+    .advance(advance),
+    .scan_en(scan_en),
+    .park(park_beta),
+    .park_buffer(allocate_buffer),
+    .parked(parked),
+    .parked_buffer(complete_buffer),
+    .parked_last_index(complete_last_index),
+    .held(beta_held),
+    .reader_add(beta_reader_add),
+    .reader_end(beta_reader_end),
+    .reader_active(beta_reader_active),
+    .reader_remaining(reader_remaining),
+    .read_near(beta_read_near),
+    .direct(beta_direct),
+    .late(beta_late),
+    .parked_count(beta_parked),
+    .copied_count(beta_copied),
+    .copying(beta_copying),
+    .copy_index(beta_copy_index),
+    .buffer_read(beta_copy_read),
+    .buffer_address(beta_copy_read_address),
+    .buffer0_data(buffer0_data),
+    .buffer1_data(buffer1_data),
+    .buffer2_data(buffer2_data),
+    .direct_data(buffer_write_data),
+    .store_write(beta_copy_write),
+    .store_address(beta_copy_address),
+    .store_data(beta_write_word)
+  );
+
+  assign buffer_held = gamma_held | beta_held;
+
+  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_copy_port
+    assign copy_read[buffer] = gamma_copy_read[buffer] | beta_copy_read[buffer];
+    assign copy_address[buffer] = gamma_copy_read[buffer] ? gamma_copy_read_address : beta_copy_read_address;
+  end
+
   sfu_param_store u_param_store (
     .clk(clk),
     .rst_n(rst_sync_n),
@@ -861,7 +995,12 @@
     .direct_gamma(direct_gamma),
     .direct_beta(direct_beta),
     .direct_index(buffer_write_address),
-    .direct_data(buffer_write_data),
+    .gamma_copy_write(gamma_copy_write),
+    .gamma_copy_address(gamma_copy_address),
+    .gamma_write_word(gamma_write_word),
+    .beta_copy_write(beta_copy_write),
+    .beta_copy_address(beta_copy_address),
+    .beta_write_word(beta_write_word),
     .gamma_enable(gamma_enable),
     .gamma_write(gamma_write),
     .gamma_address(gamma_address),
--- a/rtl/top/sfu_feeder.sv
+++ b/rtl/top/sfu_feeder.sv
@@ -24,12 +24,18 @@
 
   input  logic         hold_rows,
   input  logic [2:0]   buffer_busy,
-  input  logic         store_free,
+  input  logic         gamma_direct,
+  input  logic         beta_direct,
+  input  logic         gamma_late,
+  input  logic         beta_late,
 
   output logic         allocate,
   output logic [1:0]   allocate_buffer,
   output logic         allocate_mode,
+  output logic         park_gamma,
+  output logic         park_beta,
   output logic         complete,
+  output logic         parked,
   output logic [1:0]   complete_buffer,
   output logic         complete_mode,
   output logic [11:0]  complete_length,
@@ -67,6 +73,7 @@
 
   logic                     row_gamma;
   logic                     row_beta;
+  logic                     row_direct;
   logic                     row_mode;
   logic                     row_rms;
   logic [11:0]              row_length;
@@ -81,6 +88,7 @@
   logic                     word_gamma;
   logic                     word_beta;
   logic                     word_data;
+  logic                     word_direct;
   logic                     word_mode;
   logic                     word_rms;
   logic [11:0]              word_length;
@@ -105,6 +113,7 @@
   logic                     stage_mode;
   logic                     stage_write;
   logic                     stage_end;
+  logic                     stage_park_end;
   logic                     stage_gamma;
   logic                     stage_beta;
   logic [7:0]               stage_address;
@@ -120,6 +129,10 @@
   assign word_beta = head_first ? (head_type == sfu_pkg::TYPE_BETA) : row_beta;
   assign word_data = !word_gamma && !word_beta;
 
+  // Write a gamma or beta row straight into its store when no earlier row still has to read the store and no earlier
+  // row of its kind waits in a buffer. Otherwise it goes into the next row buffer, to be copied into the store later.
+  assign word_direct = head_first ? ((word_gamma && gamma_direct) || (word_beta && beta_direct)) : row_direct;
+
   assign word_mode = head_first ? desc_mode : row_mode;
   assign word_rms = head_first ? desc_rms : row_rms;
   assign word_length = head_first ? desc_length : row_length;
@@ -147,10 +160,9 @@
     endcase
   end
 
-  // A gamma or beta row goes straight into its store, so it waits until no earlier layer-norm or RMS row still has to
-  // read the stores. Holding it at the FIFO head keeps every later row behind it.
-  assign start_blocked = head_first && (hold_rows || (word_data && (fill_busy || (start_interval != '0)))
-                                        || (!word_data && !store_free));
+  // A layer-norm or RMS row also waits while a gamma or beta row ahead of it would not be copied in time
+  assign start_blocked = head_first && (hold_rows || (!word_direct && fill_busy)
+                                        || (word_data && ((start_interval != '0) || (word_mode && (gamma_late || beta_late)))));
 
   // Space the ends of data rows as well, because a long row followed by a short one would bring two results to the
   // scalar unit closer than its interval even with the starts spaced.
@@ -165,9 +177,11 @@
     if (!rst_n) begin
       row_gamma <= 1'b0;
       row_beta <= 1'b0;
+      row_direct <= 1'b0;
     end else if (take_first) begin
       row_gamma <= word_gamma;
       row_beta <= word_beta;
+      row_direct <= word_direct;
     end
   end
 
@@ -200,7 +214,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_buffer <= 2'd0;
-    end else if (take_last && word_data) begin
+    end else if (take_last && !word_direct) begin
       fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
     end
   end
@@ -247,14 +261,16 @@
       stage_p1_valid <= 1'b0;
       stage_write <= 1'b0;
       stage_end <= 1'b0;
+      stage_park_end <= 1'b0;
       stage_gamma <= 1'b0;
       stage_beta <= 1'b0;
     end else if (advance) begin
       stage_p1_valid <= pop && word_data && (word_stored || head_last);
-      stage_write <= pop && word_stored && word_data;
+      stage_write <= pop && word_stored && !word_direct;
       stage_end <= take_last && word_data;
-      stage_gamma <= pop && word_stored && word_gamma;
-      stage_beta <= pop && word_stored && word_beta;
+      stage_park_end <= take_last && !word_data && !word_direct;
+      stage_gamma <= pop && word_stored && word_direct && word_gamma;
+      stage_beta <= pop && word_stored && word_direct && word_beta;
     end
   end
 
@@ -280,7 +296,10 @@
   assign allocate = take_first && word_data;
   assign allocate_buffer = fill_buffer;
   assign allocate_mode = word_mode;
+  assign park_gamma = take_first && word_gamma && !word_direct;
+  assign park_beta = take_first && word_beta && !word_direct;
   assign complete = advance && stage_end;
+  assign parked = advance && stage_park_end;
   assign complete_buffer = stage_buffer;
   assign complete_mode = row_mode;
   assign complete_length = row_length;
@@ -293,7 +312,7 @@
   assign buffer_address = stage_address;
   assign buffer_data = stage_data;
 
-  // Write a gamma or beta row to its store, at the same address and from the same register
+  // Write a direct row to its store, at the same address and from the same register
   assign direct_gamma_start = take_first && word_gamma;
   assign direct_beta_start = take_first && word_beta;
   assign direct_gamma = advance && stage_gamma;
--- a/rtl/top/sfu_param_copy.sv
+++ b/rtl/top/sfu_param_copy.sv
@@ -0,0 +1,324 @@
+// Parameter row copy into one store
+
+module sfu_param_copy (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         advance,
+  input  logic         scan_en,
+
+  input  logic         park,
+  input  logic [1:0]   park_buffer,
+  input  logic         parked,
+  input  logic [1:0]   parked_buffer,
+  input  logic [7:0]   parked_last_index,
+  output logic [2:0]   held,
+
+  input  logic         reader_add,
+  input  logic         reader_end,
+  input  logic         reader_active,
+  input  logic [7:0]   reader_remaining,
+  input  logic         read_near,
+  output logic         direct,
+  output logic         late,
+
+  output logic [1:0]   parked_count,
+  output logic [1:0]   copied_count,
+  output logic         copying,
+  output logic [7:0]   copy_index,
+
+  output logic [2:0]   buffer_read,
+  output logic [7:0]   buffer_address,
+  input  logic [127:0] buffer0_data,
+  input  logic [127:0] buffer1_data,
+  input  logic [127:0] buffer2_data,
+
+  input  logic [127:0] direct_data,
+  output logic         store_write,
+  output logic [7:0]   store_address,
+  output logic [127:0] store_data
+);
+
+  // A data row reads the beta store BETA_OFFSET cycles after it reads its buffer, so the store stays taken that long
+  // after the last reader ends its replay.
+  localparam logic [3:0] STORE_WAIT = 4'(sfu_pkg::BETA_OFFSET - 1);
+
+  // A data row's replay starts 28 cycles after its first word at the earliest, with its words back to back
+  localparam logic [9:0] START_MARGIN = 10'd28;
+
+  logic [2:0]   full;
+  logic [1:0]   entry_sequence [3];
+  logic [1:0]   entry_readers [3];
+  logic [7:0]   entry_last [3];
+  logic [2:0]   park_clk;
+  logic [2:0]   last_clk;
+
+  logic [1:0]   readers_added;
+  logic [1:0]   readers_ended;
+  logic [3:0]   store_wait;
+
+  logic [2:0]   next;
+  logic         next_found;
+  logic [1:0]   next_buffer;
+  logic         next_full;
+  logic [1:0]   next_readers;
+  logic [7:0]   next_last;
+  logic         launch;
+  logic [1:0]   pending;
+  logic [1:0]   ahead;
+  logic         wait_known;
+  logic [9:0]   launch_wait;
+  logic         late_next;
+  logic         late_q;
+  logic         park_q;
+  logic         issue;
+  logic         finish;
+  logic [1:0]   copy_buffer;
+  logic [7:0]   copy_last;
+  logic         launch_clk;
+
+  logic         fetch;
+  logic [1:0]   fetch_buffer;
+  logic [7:0]   fetch_address;
+  logic         fetch_clk;
+  logic [127:0] macro_data;
+  logic [127:0] word;
+  logic         word_clk;
+
+  // Keep each parked row's place in the copy order, the readers ahead of it and its last word
+  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_entry
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        held[buffer] <= 1'b0;
+        full[buffer] <= 1'b0;
+      end else if (park && (park_buffer == 2'(buffer))) begin
+        held[buffer] <= 1'b1;
+        full[buffer] <= 1'b0;
+      end else begin
+        if (finish && (copy_buffer == 2'(buffer))) begin
+          held[buffer] <= 1'b0;
+        end
+        if (parked && (parked_buffer == 2'(buffer)) && held[buffer]) begin
+          full[buffer] <= 1'b1;
+        end
+      end
+    end
+
+    logic [1:0] sequence_number;
+    logic [1:0] readers_ahead;
+    logic [7:0] last_index;
+
+    sfu_clock_gate u_park_gate (
+      .clk(clk),
+      .enable(park && (park_buffer == 2'(buffer))),
+      .test_enable(scan_en),
+      .gated_clk(park_clk[buffer])
+    );
+
+    always_ff @(posedge park_clk[buffer]) begin
+      sequence_number <= parked_count;
+      readers_ahead <= readers_added;
+    end
+
+    sfu_clock_gate u_last_gate (
+      .clk(clk),
+      .enable(parked && (parked_buffer == 2'(buffer))),
+      .test_enable(scan_en),
+      .gated_clk(last_clk[buffer])
+    );
+
+    always_ff @(posedge last_clk[buffer]) begin
+      last_index <= parked_last_index;
+    end
+
+    assign entry_sequence[buffer] = sequence_number;
+    assign entry_readers[buffer] = readers_ahead;
+    assign entry_last[buffer] = last_index;
+    assign next[buffer] = held[buffer] && (sequence_number == copied_count);
+  end
+
+  // Count parked rows, finished copies and the rows that read the store, modulo four
+  // At most three rows wait in buffers, so the counts never lap each other.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parked_count <= 2'd0;
+      copied_count <= 2'd0;
+      readers_added <= 2'd0;
+      readers_ended <= 2'd0;
+      store_wait <= 4'd0;
+    end else begin
+      parked_count <= parked_count + 2'(park);
+      copied_count <= copied_count + 2'(finish);
+      readers_added <= readers_added + 2'(reader_add);
+      readers_ended <= readers_ended + 2'(reader_end);
+      if (reader_end) begin
+        store_wait <= STORE_WAIT;
+      end else if (advance && (store_wait != 4'd0)) begin
+        store_wait <= store_wait - 4'd1;
+      end
+    end
+  end
+
+  // Write a row straight into the store only while no row ahead still reads it or waits to be copied
+  assign direct = (readers_added == readers_ended) && (store_wait == 4'd0) && (parked_count == copied_count) && !fetch
+                  && !store_write;
+
+  // Start the oldest parked row once it is complete and every row ahead of it has read the store
+  always_comb begin
+    next_found = 1'b1;
+    if (next[0]) begin
+      next_buffer = 2'd0;
+    end else if (next[1]) begin
+      next_buffer = 2'd1;
+    end else if (next[2]) begin
+      next_buffer = 2'd2;
+    end else begin
+      next_buffer = 2'd0;
+      next_found = 1'b0;
+    end
+  end
+
+  always_comb begin
+    case (next_buffer)
+      2'd1: begin
+        next_full = full[1];
+        next_readers = entry_readers[1];
+        next_last = entry_last[1];
+      end
+      2'd2: begin
+        next_full = full[2];
+        next_readers = entry_readers[2];
+        next_last = entry_last[2];
+      end
+      default: begin
+        next_full = full[0];
+        next_readers = entry_readers[0];
+        next_last = entry_last[0];
+      end
+    endcase
+  end
+
+  assign launch = !copying && next_found && next_full && (readers_ended == next_readers) && (store_wait == 4'd0);
+
+  // Hold back a data row that would reach its replay before the copy ahead of it has issued its words
+  // The wait until the oldest parked row starts copying is known once the last row ahead of it that reads the store
+  // is replaying. Two parked rows, or a reader ahead that has not started, hold the row until that is so, since the
+  // store cannot take the writes of one row and the reads of the next any faster.
+  assign pending = parked_count - copied_count;
+  assign ahead = next_readers - readers_ended;
+
+  always_comb begin
+    wait_known = 1'b1;
+    if (ahead == 2'd0) begin
+      launch_wait = {6'd0, store_wait} + 10'd1;
+    end else if ((ahead == 2'd1) && reader_active) begin
+      launch_wait = {2'd0, reader_remaining} + {6'd0, STORE_WAIT} + 10'd2;
+    end else begin
+      launch_wait = 10'd0;
+      wait_known = 1'b0;
+    end
+  end
+
+  assign late_next = (pending != 2'd0)
+                     && (pending[1] || (!copying && (!wait_known || (launch_wait > START_MARGIN))));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_q <= 1'b0;
+      park_q <= 1'b0;
+    end else begin
+      late_q <= late_next;
+      park_q <= park;
+    end
+  end
+
+  // Take a row parked in the last cycle as late too, because late_q does not see it yet
+  assign late = late_q || park_q;
+
+  // Copy one word a cycle whatever advance does
+  // A read is not issued when a store read can fall in the cycle of its write, two cycles later.
+  assign issue = copying && !read_near;
+  assign finish = issue && (copy_index == copy_last);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      copying <= 1'b0;
+    end else if (launch) begin
+      copying <= 1'b1;
+    end else if (finish) begin
+      copying <= 1'b0;
+    end
+  end
+
+  sfu_clock_gate u_launch_gate (
+    .clk(clk),
+    .enable(launch),
+    .test_enable(scan_en),
+    .gated_clk(launch_clk)
+  );
+
+  always_ff @(posedge launch_clk) begin
+    copy_buffer <= next_buffer;
+    copy_last <= next_last;
+  end
+
+  always_ff @(posedge clk) begin
+    if (launch) begin
+      copy_index <= 8'd0;
+    end else if (issue) begin
+      copy_index <= copy_index + 8'd1;
+    end
+  end
+
+  // Read the row buffer
+  assign buffer_read[0] = issue && (copy_buffer == 2'd0);
+  assign buffer_read[1] = issue && (copy_buffer == 2'd1);
+  assign buffer_read[2] = issue && (copy_buffer == 2'd2);
+  assign buffer_address = copy_index;
+
+  // Capture the word in the cycle after the read and write it in the next
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fetch <= 1'b0;
+      store_write <= 1'b0;
+    end else begin
+      fetch <= issue;
+      store_write <= fetch;
+    end
+  end
+
+  sfu_clock_gate u_fetch_gate (
+    .clk(clk),
+    .enable(issue),
+    .test_enable(scan_en),
+    .gated_clk(fetch_clk)
+  );
+
+  always_ff @(posedge fetch_clk) begin
+    fetch_buffer <= copy_buffer;
+    fetch_address <= copy_index;
+  end
+
+  always_comb begin
+    case (fetch_buffer)
+      2'd1: macro_data = buffer1_data;
+      2'd2: macro_data = buffer2_data;
+      default: macro_data = buffer0_data;
+    endcase
+  end
+
+  sfu_clock_gate u_word_gate (
+    .clk(clk),
+    .enable(fetch),
+    .test_enable(scan_en),
+    .gated_clk(word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
+    word <= macro_data;
+    store_address <= fetch_address;
+  end
+
+  // Share the bus to the store with the rows written straight in, which never overlap a copy
+  assign store_data = store_write ? word : direct_data;
+
+endmodule
--- a/rtl/top/sfu_param_store.sv
+++ b/rtl/top/sfu_param_store.sv
@@ -21,7 +21,13 @@
   input  logic         direct_gamma,
   input  logic         direct_beta,
   input  logic [7:0]   direct_index,
-  input  logic [127:0] direct_data,
+
+  input  logic         gamma_copy_write,
+  input  logic [7:0]   gamma_copy_address,
+  input  logic [127:0] gamma_write_word,
+  input  logic         beta_copy_write,
+  input  logic [7:0]   beta_copy_address,
+  input  logic [127:0] beta_write_word,
 
   output logic         gamma_enable,
   output logic         gamma_write,
@@ -88,15 +94,16 @@
   end
 
   // Store ports
-  // The feeder writes a row only once no earlier row still has to read the store, so a write never meets a read.
-  assign gamma_enable = direct_gamma | gamma_read;
-  assign gamma_write = direct_gamma;
-  assign gamma_address = direct_gamma ? direct_index : gamma_next;
-  assign gamma_write_data = direct_data;
-  assign beta_enable = direct_beta | beta_read;
-  assign beta_write = direct_beta;
-  assign beta_address = direct_beta ? direct_index : beta_next;
-  assign beta_write_data = direct_data;
+  // The feeder writes a row straight in only while no row still has to read the store, and a copy gives way to every
+  // read, so a write never meets a read.
+  assign gamma_enable = direct_gamma | gamma_copy_write | gamma_read;
+  assign gamma_write = direct_gamma | gamma_copy_write;
+  assign gamma_address = direct_gamma ? direct_index : (gamma_copy_write ? gamma_copy_address : gamma_next);
+  assign gamma_write_data = gamma_write_word;
+  assign beta_enable = direct_beta | beta_copy_write | beta_read;
+  assign beta_write = direct_beta | beta_copy_write;
+  assign beta_address = direct_beta ? direct_index : (beta_copy_write ? beta_copy_address : beta_next);
+  assign beta_write_data = beta_write_word;
 
   // Capture the reads
   sfu_read_hold #(.WIDTH(128)) u_gamma_hold (
--- a/rtl/top/sfu_replay.sv
+++ b/rtl/top/sfu_replay.sv
@@ -23,7 +23,22 @@
 
   input  logic         gamma_stored,
   input  logic         beta_stored,
-  output logic         store_free,
+  output logic         gamma_reader_add,
+  output logic         beta_reader_add,
+  output logic         gamma_reader_end,
+  output logic         beta_reader_end,
+  output logic         gamma_reader_active,
+  output logic         beta_reader_active,
+  output logic [7:0]   reader_remaining,
+
+  input  logic [1:0]   gamma_parked,
+  input  logic [1:0]   gamma_copied,
+  input  logic         gamma_copying,
+  input  logic [7:0]   gamma_copy_index,
+  input  logic [1:0]   beta_parked,
+  input  logic [1:0]   beta_copied,
+  input  logic         beta_copying,
+  input  logic [7:0]   beta_copy_index,
 
   output logic [2:0]   buffer_read,
   output logic [7:0]   buffer_address,
@@ -50,10 +65,6 @@
   localparam int READ_LATENCY = 2;
   localparam int READY_DELAY = sfu_pkg::SCALAR_LATENCY - READ_LATENCY - 1;
 
-  // A data row reads the beta store BETA_OFFSET cycles after it reads its buffer, and a gamma or beta row writes its
-  // store one cycle after the feeder takes each word, so the stores stay taken that long after a row ends its replay.
-  localparam logic [3:0] STORE_WAIT = 4'(sfu_pkg::BETA_OFFSET - 1);
-
   logic [2:0]             busy;
   logic [2:0]             stored;
   logic [2:0]             ready;
@@ -61,14 +72,19 @@
   logic [2:0]             row_nan_flag;
   logic [11:0]            row_length [3];
   logic [7:0]             row_last_index [3];
+  logic [2:0]             row_use_gamma;
+  logic [2:0]             row_use_beta;
+  logic [1:0]             row_gamma_target [3];
+  logic [1:0]             row_beta_target [3];
   logic [2:0]             table_clk;
+  logic [2:0]             allocate_clk;
 
   logic [READY_DELAY-1:0] ready_line;
   logic                   ready_pulse;
-  logic [2:0]             waiting;
   logic [1:0]             ready_target;
-  logic [1:0]             next1;
-  logic [1:0]             next2;
+  logic [1:0]             order [3];
+  logic [1:0]             queued;
+  logic [1:0]             write_slot;
 
   logic                   active;
   logic [1:0]             pointer;
@@ -79,8 +95,6 @@
   logic [11:0]            current_length;
   logic                   current_use_gamma;
   logic                   current_use_beta;
-  logic [1:0]             readers;
-  logic [3:0]             store_wait;
 
   logic                   ending;
   logic                   slot_free;
@@ -88,7 +102,13 @@
   logic                   candidate_mode;
   logic [11:0]            candidate_length;
   logic [7:0]             candidate_last_index;
+  logic                   candidate_use_gamma;
+  logic                   candidate_use_beta;
+  logic [1:0]             candidate_gamma_target;
+  logic [1:0]             candidate_beta_target;
   logic                   candidate_ready;
+  logic                   gamma_clear;
+  logic                   beta_clear;
   logic                   start;
   logic [8:0]             full_words;
   logic [7:0]             partial_lanes;
@@ -117,8 +137,27 @@
     endcase
   endfunction
 
-  assign next1 = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
-  assign next2 = (next1 == 2'd2) ? 2'd0 : next1 + 2'd1;
+  // Keep the data rows waiting to replay in arrival order
+  // Gamma and beta rows parked in the buffers between them leave out of order, so the buffer ring does not give it.
+  assign write_slot = queued - 2'(start);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queued <= 2'd0;
+    end else begin
+      queued <= queued + 2'(allocate) - 2'(start);
+    end
+  end
+
+  for (genvar slot = 0; slot < 3; slot++) begin : g_order
+    always_ff @(posedge clk) begin
+      if (allocate && (write_slot == 2'(slot))) begin
+        order[slot] <= allocate_buffer;
+      end else if (start && (slot < 2)) begin
+        order[slot] <= order[(slot < 2) ? slot + 1 : slot];
+      end
+    end
+  end
 
   // Predict row_valid from red_valid, since the scalar latency is fixed.
   always_ff @(posedge clk) begin
@@ -132,15 +171,13 @@
   assign ready_pulse = advance && ready_line[READY_DELAY-1];
 
   // Give the prediction to the oldest data row still waiting for one
-  assign waiting = busy & ~ready;
-
   always_comb begin
-    if (pick(waiting, pointer)) begin
-      ready_target = pointer;
-    end else if (pick(waiting, next1)) begin
-      ready_target = next1;
+    if ((queued != 2'd0) && !pick(ready, order[0])) begin
+      ready_target = order[0];
+    end else if (queued[1] && !pick(ready, order[1])) begin
+      ready_target = order[1];
     end else begin
-      ready_target = next2;
+      ready_target = order[2];
     end
   end
 
@@ -155,29 +192,49 @@
   // Choose the next row to replay
   assign ending = active && final_word;
   assign slot_free = !active || ending;
-  assign candidate = active ? next1 : pointer;
+  assign candidate = order[0];
+
   always_comb begin
     case (candidate)
       2'd1: begin
         candidate_mode = row_mode[1];
         candidate_length = row_length[1];
         candidate_last_index = row_last_index[1];
+        candidate_gamma_target = row_gamma_target[1];
+        candidate_beta_target = row_beta_target[1];
       end
       2'd2: begin
         candidate_mode = row_mode[2];
         candidate_length = row_length[2];
         candidate_last_index = row_last_index[2];
+        candidate_gamma_target = row_gamma_target[2];
+        candidate_beta_target = row_beta_target[2];
       end
       default: begin
         candidate_mode = row_mode[0];
         candidate_length = row_length[0];
         candidate_last_index = row_last_index[0];
+        candidate_gamma_target = row_gamma_target[0];
+        candidate_beta_target = row_beta_target[0];
       end
     endcase
   end
 
+  assign candidate_use_gamma = pick(row_use_gamma, candidate);
+  assign candidate_use_beta = pick(row_use_beta, candidate);
+
+  // Wait for the gamma and beta rows copied ahead of the row. The last of them may still be copying once it has
+  // issued every word that the row reads, because the copy then gives way to the row's reads.
+  assign gamma_clear = !candidate_use_gamma || (candidate_gamma_target == gamma_copied)
+                       || ((candidate_gamma_target == gamma_copied + 2'd1) && gamma_copying
+                           && (gamma_copy_index > candidate_last_index));
+  assign beta_clear = !candidate_use_beta || (candidate_beta_target == beta_copied)
+                      || ((candidate_beta_target == beta_copied + 2'd1) && beta_copying
+                          && (beta_copy_index > candidate_last_index));
+
   assign candidate_ready = pick(ready, candidate);
-  assign start = advance && slot_free && pick(busy, candidate) && pick(stored, candidate) && candidate_ready;
+  assign start = advance && slot_free && (queued != 2'd0) && pick(stored, candidate) && candidate_ready
+                 && gamma_clear && beta_clear;
 
   // Row table
   for (genvar buffer = 0; buffer < 3; buffer++) begin : g_table
@@ -226,6 +283,31 @@
     assign row_length[buffer] = entry_length;
     assign row_last_index[buffer] = entry_last_index;
 
+    // Take the stores that the row reads, and the copies that it must wait for, as its first word arrives
+    logic       entry_use_gamma;
+    logic       entry_use_beta;
+    logic [1:0] entry_gamma_target;
+    logic [1:0] entry_beta_target;
+
+    sfu_clock_gate u_allocate_gate (
+      .clk(clk),
+      .enable(allocate && (allocate_buffer == 2'(buffer))),
+      .test_enable(scan_en),
+      .gated_clk(allocate_clk[buffer])
+    );
+
+    always_ff @(posedge allocate_clk[buffer]) begin
+      entry_use_gamma <= allocate_mode && gamma_stored;
+      entry_use_beta <= allocate_mode && beta_stored;
+      entry_gamma_target <= gamma_parked;
+      entry_beta_target <= beta_parked;
+    end
+
+    assign row_use_gamma[buffer] = entry_use_gamma;
+    assign row_use_beta[buffer] = entry_use_beta;
+    assign row_gamma_target[buffer] = entry_gamma_target;
+    assign row_beta_target[buffer] = entry_beta_target;
+
     always_ff @(posedge clk) begin
       if (advance && row_valid && (result_buffer == 2'(buffer))) begin
         row_nan_flag[buffer] <= row_nan;
@@ -253,38 +335,28 @@
         index <= index + 8'd1;
         final_word <= (index + 8'd1) == last_index;
       end
-      if (ending) begin
-        pointer <= next1;
-      end
-    end
-  end
-
-  // Count the layer-norm and RMS rows that still have to read the gamma and beta stores
-  // A row counts from its first word, before it knows whether the stores hold rows, so that a gamma or beta row
-  // behind it never changes what it reads.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      readers <= 2'd0;
-      store_wait <= 4'd0;
-    end else begin
-      readers <= readers + 2'(allocate && allocate_mode) - 2'(advance && ending && current_mode);
-      if (advance && ending && current_mode) begin
-        store_wait <= STORE_WAIT;
-      end else if (advance && (store_wait != 4'd0)) begin
-        store_wait <= store_wait - 4'd1;
+      if (start) begin
+        pointer <= candidate;
       end
     end
   end
 
-  assign store_free = (readers == 2'd0) && (store_wait == 4'd0);
+  // Mark the rows that read each store as they arrive and as their replay ends
+  assign gamma_reader_add = allocate && allocate_mode && gamma_stored;
+  assign beta_reader_add = allocate && allocate_mode && beta_stored;
+  assign gamma_reader_end = advance && ending && current_use_gamma;
+  assign beta_reader_end = advance && ending && current_use_beta;
+  assign gamma_reader_active = active && current_use_gamma;
+  assign beta_reader_active = active && current_use_beta;
+  assign reader_remaining = last_index - index;
 
   always_ff @(posedge clk) begin
     if (start) begin
       last_index <= candidate_last_index;
       current_mode <= candidate_mode;
       current_length <= candidate_length;
-      current_use_gamma <= candidate_mode && gamma_stored;
-      current_use_beta <= candidate_mode && beta_stored;
+      current_use_gamma <= candidate_use_gamma;
+      current_use_beta <= candidate_use_beta;
     end
   end
 
--- a/rtl/top/sfu_row_register.sv
+++ b/rtl/top/sfu_row_register.sv
@@ -29,7 +29,9 @@
   output logic        gamma_read_use,
   output logic        beta_read_valid,
   output logic        beta_read_first,
-  output logic        beta_read_use
+  output logic        beta_read_use,
+  output logic        gamma_read_near,
+  output logic        beta_read_near
 );
 
   // Stages are counted in cycles after the element is at the tiles, and a store read takes two cycles to reach them.
@@ -185,4 +187,8 @@
   assign beta_read_first = stage_first[BETA_STAGE];
   assign beta_read_use = stage_use_beta[BETA_STAGE];
 
+  // Flag a store read that can fall within two cycles, whether or not the pipeline advances in between
+  assign gamma_read_near = |(stage_valid[GAMMA_STAGE:GAMMA_STAGE-2] & stage_use_gamma[GAMMA_STAGE:GAMMA_STAGE-2]);
+  assign beta_read_near = |(stage_valid[BETA_STAGE:BETA_STAGE-2] & stage_use_beta[BETA_STAGE:BETA_STAGE-2]);
+
 endmodule
