diff -ruN a/rtl/cashel_sfu.sv b/rtl/cashel_sfu.sv
--- a/rtl/cashel_sfu.sv
+++ b/rtl/cashel_sfu.sv
@@ -81,8 +81,14 @@
   logic                replay_empty;
   logic                gamma_direct;
   logic                beta_direct;
-  logic                gamma_late;
-  logic                beta_late;
+  logic                gamma_mergeable;
+  logic                beta_mergeable;
+  logic [1:0]          gamma_merge_buffer;
+  logic [1:0]          beta_merge_buffer;
+  logic                gamma_open;
+  logic                beta_open;
+  logic                gamma_merge_wait;
+  logic                beta_merge_wait;
   logic                collector_empty;
   logic                store_write;
   logic [6:0]          store_index;
@@ -114,6 +120,8 @@
   logic [2:0]          buffer_held;
   logic                park_gamma;
   logic                park_beta;
+  logic                merge_gamma;
+  logic                merge_beta;
   logic                parked;
   logic [2:0]          buffer_write;
   logic [7:0]          buffer_write_address;
@@ -188,19 +196,22 @@
   logic                beta_reader_add;
   logic                gamma_reader_end;
   logic                beta_reader_end;
-  logic                gamma_reader_active;
-  logic                beta_reader_active;
-  logic [7:0]          reader_remaining;
-  logic                gamma_read_near;
-  logic                beta_read_near;
+  logic [1:0]          p2_gamma_target;
+  logic [1:0]          p2_beta_target;
+  logic                gamma_decide_valid;
+  logic                gamma_decide_first;
+  logic                gamma_decide_use;
+  logic [1:0]          gamma_decide_target;
+  logic [2:0]          gamma_near_use;
+  logic                gamma_forward;
+  logic                beta_decide_valid;
+  logic                beta_decide_first;
+  logic                beta_decide_use;
+  logic [1:0]          beta_decide_target;
+  logic [2:0]          beta_near_use;
+  logic                beta_forward;
   logic [1:0]          gamma_parked;
-  logic [1:0]          gamma_copied;
-  logic                gamma_copying;
-  logic [7:0]          gamma_copy_index;
   logic [1:0]          beta_parked;
-  logic [1:0]          beta_copied;
-  logic                beta_copying;
-  logic [7:0]          beta_copy_index;
   logic [2:0]          gamma_held;
   logic [2:0]          beta_held;
   logic [2:0]          gamma_copy_read;
@@ -361,13 +372,21 @@
     .buffer_busy(buffer_busy | buffer_held),
     .gamma_direct(gamma_direct),
     .beta_direct(beta_direct),
-    .gamma_late(gamma_late),
-    .beta_late(beta_late),
+    .gamma_mergeable(gamma_mergeable),
+    .beta_mergeable(beta_mergeable),
+    .gamma_merge_buffer(gamma_merge_buffer),
+    .beta_merge_buffer(beta_merge_buffer),
+    .gamma_open(gamma_open),
+    .beta_open(beta_open),
+    .gamma_merge_wait(gamma_merge_wait),
+    .beta_merge_wait(beta_merge_wait),
     .allocate(allocate),
     .allocate_buffer(allocate_buffer),
     .allocate_mode(allocate_mode),
     .park_gamma(park_gamma),
     .park_beta(park_beta),
+    .merge_gamma(merge_gamma),
+    .merge_beta(merge_beta),
     .complete(complete),
     .parked(parked),
     .complete_buffer(complete_buffer),
@@ -844,17 +863,8 @@
     .beta_reader_add(beta_reader_add),
     .gamma_reader_end(gamma_reader_end),
     .beta_reader_end(beta_reader_end),
-    .gamma_reader_active(gamma_reader_active),
-    .beta_reader_active(beta_reader_active),
-    .reader_remaining(reader_remaining),
     .gamma_parked(gamma_parked),
-    .gamma_copied(gamma_copied),
-    .gamma_copying(gamma_copying),
-    .gamma_copy_index(gamma_copy_index),
     .beta_parked(beta_parked),
-    .beta_copied(beta_copied),
-    .beta_copying(beta_copying),
-    .beta_copy_index(beta_copy_index),
     .buffer_read(buffer_read),
     .buffer_address(buffer_read_address),
     .buffer0_data(buffer0_data),
@@ -870,6 +880,8 @@
     .p2_buffer(p2_buffer),
     .p2_use_gamma(p2_use_gamma),
     .p2_use_beta(p2_use_beta),
+    .p2_gamma_target(p2_gamma_target),
+    .p2_beta_target(p2_beta_target),
     .empty(replay_empty)
   );
 
@@ -889,6 +901,8 @@
     .p2_buffer(p2_buffer),
     .p2_use_gamma(p2_use_gamma),
     .p2_use_beta(p2_use_beta),
+    .p2_gamma_target(p2_gamma_target),
+    .p2_beta_target(p2_beta_target),
     .tile_row_max(tile_row_max),
     .tile_row_offset(tile_row_offset),
     .tile_row_scale_y(tile_row_scale_y),
@@ -899,8 +913,16 @@
     .beta_read_valid(beta_read_valid),
     .beta_read_first(beta_read_first),
     .beta_read_use(beta_read_use),
-    .gamma_read_near(gamma_read_near),
-    .beta_read_near(beta_read_near)
+    .gamma_decide_valid(gamma_decide_valid),
+    .gamma_decide_first(gamma_decide_first),
+    .gamma_decide_use(gamma_decide_use),
+    .gamma_decide_target(gamma_decide_target),
+    .gamma_near_use(gamma_near_use),
+    .beta_decide_valid(beta_decide_valid),
+    .beta_decide_first(beta_decide_first),
+    .beta_decide_use(beta_decide_use),
+    .beta_decide_target(beta_decide_target),
+    .beta_near_use(beta_near_use)
   );
 
   // Copies of parked gamma and beta rows into their stores
@@ -910,22 +932,29 @@
     .advance(advance),
     .scan_en(scan_en),
     .park(park_gamma),
+    .merge(merge_gamma),
     .park_buffer(allocate_buffer),
     .parked(parked),
     .parked_buffer(complete_buffer),
     .parked_last_index(complete_last_index),
+    .buffer_writing(buffer_write),
+    .buffer_write_address(buffer_write_address),
+    .direct_write(direct_gamma),
     .held(gamma_held),
     .reader_add(gamma_reader_add),
     .reader_end(gamma_reader_end),
-    .reader_active(gamma_reader_active),
-    .reader_remaining(reader_remaining),
-    .read_near(gamma_read_near),
     .direct(gamma_direct),
-    .late(gamma_late),
+    .mergeable(gamma_mergeable),
+    .merge_wait(gamma_merge_wait),
+    .open(gamma_open),
+    .merge_buffer(gamma_merge_buffer),
     .parked_count(gamma_parked),
-    .copied_count(gamma_copied),
-    .copying(gamma_copying),
-    .copy_index(gamma_copy_index),
+    .decide_valid(gamma_decide_valid),
+    .decide_first(gamma_decide_first),
+    .decide_use(gamma_decide_use),
+    .decide_target(gamma_decide_target),
+    .near_use(gamma_near_use),
+    .forward(gamma_forward),
     .buffer_read(gamma_copy_read),
     .buffer_address(gamma_copy_read_address),
     .buffer0_data(buffer0_data),
@@ -943,22 +972,29 @@
     .advance(advance),
     .scan_en(scan_en),
     .park(park_beta),
+    .merge(merge_beta),
     .park_buffer(allocate_buffer),
     .parked(parked),
     .parked_buffer(complete_buffer),
     .parked_last_index(complete_last_index),
+    .buffer_writing(buffer_write),
+    .buffer_write_address(buffer_write_address),
+    .direct_write(direct_beta),
     .held(beta_held),
     .reader_add(beta_reader_add),
     .reader_end(beta_reader_end),
-    .reader_active(beta_reader_active),
-    .reader_remaining(reader_remaining),
-    .read_near(beta_read_near),
     .direct(beta_direct),
-    .late(beta_late),
+    .mergeable(beta_mergeable),
+    .merge_wait(beta_merge_wait),
+    .open(beta_open),
+    .merge_buffer(beta_merge_buffer),
     .parked_count(beta_parked),
-    .copied_count(beta_copied),
-    .copying(beta_copying),
-    .copy_index(beta_copy_index),
+    .decide_valid(beta_decide_valid),
+    .decide_first(beta_decide_first),
+    .decide_use(beta_decide_use),
+    .decide_target(beta_decide_target),
+    .near_use(beta_near_use),
+    .forward(beta_forward),
     .buffer_read(beta_copy_read),
     .buffer_address(beta_copy_read_address),
     .buffer0_data(buffer0_data),
@@ -992,6 +1028,10 @@
     .beta_read_valid(beta_read_valid),
     .beta_read_first(beta_read_first),
     .beta_read_use(beta_read_use),
+    .gamma_forward(gamma_forward),
+    .beta_forward(beta_forward),
+    .gamma_forward_word(gamma_write_word),
+    .beta_forward_word(beta_write_word),
     .direct_gamma(direct_gamma),
     .direct_beta(direct_beta),
     .direct_index(buffer_write_address),
diff -ruN a/rtl/top/sfu_feeder.sv b/rtl/top/sfu_feeder.sv
--- a/rtl/top/sfu_feeder.sv
+++ b/rtl/top/sfu_feeder.sv
@@ -26,14 +26,22 @@
   input  logic [2:0]   buffer_busy,
   input  logic         gamma_direct,
   input  logic         beta_direct,
-  input  logic         gamma_late,
-  input  logic         beta_late,
+  input  logic         gamma_mergeable,
+  input  logic         beta_mergeable,
+  input  logic [1:0]   gamma_merge_buffer,
+  input  logic [1:0]   beta_merge_buffer,
+  input  logic         gamma_open,
+  input  logic         beta_open,
+  input  logic         gamma_merge_wait,
+  input  logic         beta_merge_wait,
 
   output logic         allocate,
   output logic [1:0]   allocate_buffer,
   output logic         allocate_mode,
   output logic         park_gamma,
   output logic         park_beta,
+  output logic         merge_gamma,
+  output logic         merge_beta,
   output logic         complete,
   output logic         parked,
   output logic [1:0]   complete_buffer,
@@ -74,6 +82,8 @@
   logic                     row_gamma;
   logic                     row_beta;
   logic                     row_direct;
+  logic                     row_merge;
+  logic [1:0]               row_buffer;
   logic                     row_mode;
   logic                     row_rms;
   logic [11:0]              row_length;
@@ -81,7 +91,8 @@
   logic [40:0]              row_recip_mean;
   logic [31:0]              row_epsilon;
   logic [8:0]               row_index;
-  logic [1:0]               fill_buffer;
+  logic [1:0]               free_buffer;
+  logic                     free_found;
   logic [INTERVAL_BITS-1:0] start_interval;
   logic [INTERVAL_BITS-1:0] interval;
 
@@ -89,6 +100,8 @@
   logic                     word_beta;
   logic                     word_data;
   logic                     word_direct;
+  logic                     word_merge;
+  logic [1:0]               word_buffer;
   logic                     word_mode;
   logic                     word_rms;
   logic [11:0]              word_length;
@@ -100,7 +113,6 @@
   logic [7:0]               later_lanes;
   logic [7:0]               expected_last;
   logic [7:0]               word_lanes;
-  logic                     fill_busy;
   logic                     start_blocked;
   logic                     end_blocked;
   logic                     take_first;
@@ -133,6 +145,9 @@
   // row of its kind waits in a buffer. Otherwise it goes into the next row buffer, to be copied into the store later.
   assign word_direct = head_first ? ((word_gamma && gamma_direct) || (word_beta && beta_direct)) : row_direct;
 
+  // Join it to the newest parked row of its store instead, while no data row that reads the store lies between them
+  assign word_merge = head_first ? ((word_gamma && gamma_mergeable) || (word_beta && beta_mergeable)) : row_merge;
+
   assign word_mode = head_first ? desc_mode : row_mode;
   assign word_rms = head_first ? desc_rms : row_rms;
   assign word_length = head_first ? desc_length : row_length;
@@ -151,18 +166,36 @@
 
   assign word_lanes = head_first ? first_lanes : later_lanes;
 
-  // Start a row only into a free buffer, while no load is pending and the last data row start is far enough back
+  // Give each row the first free buffer
+  // Parked rows free their buffers out of arrival order, so a buffer ring would make a row wait behind a copy.
   always_comb begin
-    case (fill_buffer)
-      2'd1: fill_busy = buffer_busy[1];
-      2'd2: fill_busy = buffer_busy[2];
-      default: fill_busy = buffer_busy[0];
-    endcase
+    free_found = 1'b1;
+    if (!buffer_busy[0]) begin
+      free_buffer = 2'd0;
+    end else if (!buffer_busy[1]) begin
+      free_buffer = 2'd1;
+    end else if (!buffer_busy[2]) begin
+      free_buffer = 2'd2;
+    end else begin
+      free_buffer = 2'd0;
+      free_found = 1'b0;
+    end
   end
 
-  // A layer-norm or RMS row also waits while a gamma or beta row ahead of it would not be copied in time
-  assign start_blocked = head_first && (hold_rows || (!word_direct && fill_busy)
-                                        || (word_data && ((start_interval != '0) || (word_mode && (gamma_late || beta_late)))));
+  always_comb begin
+    if (!head_first) begin
+      word_buffer = row_buffer;
+    end else if (word_merge) begin
+      word_buffer = word_gamma ? gamma_merge_buffer : beta_merge_buffer;
+    end else begin
+      word_buffer = free_buffer;
+    end
+  end
+
+  // Start a row only into a free buffer, while no load is pending and the last data row start is far enough back
+  assign start_blocked = head_first && (hold_rows || (!word_direct && !word_merge && !free_found)
+                                        || (word_gamma && gamma_merge_wait) || (word_beta && beta_merge_wait)
+                                        || (word_data && (start_interval != '0)));
 
   // Space the ends of data rows as well, because a long row followed by a short one would bring two results to the
   // scalar unit closer than its interval even with the starts spaced.
@@ -178,10 +211,14 @@
       row_gamma <= 1'b0;
       row_beta <= 1'b0;
       row_direct <= 1'b0;
+      row_merge <= 1'b0;
+      row_buffer <= 2'd0;
     end else if (take_first) begin
       row_gamma <= word_gamma;
       row_beta <= word_beta;
       row_direct <= word_direct;
+      row_merge <= word_merge;
+      row_buffer <= word_buffer;
     end
   end
 
@@ -210,15 +247,6 @@
     end
   end
 
-  // Move to the next buffer after each row
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      fill_buffer <= 2'd0;
-    end else if (take_last && !word_direct) begin
-      fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
-    end
-  end
-
   // Count down the spacing after each data row start and end
   // Gamma and beta rows never reach the scalar unit, so they neither wait for nor restart the spacing.
   always_ff @(posedge clk) begin
@@ -269,8 +297,8 @@
       stage_write <= pop && word_stored && !word_direct;
       stage_end <= take_last && word_data;
       stage_park_end <= take_last && !word_data && !word_direct;
-      stage_gamma <= pop && word_stored && word_direct && word_gamma;
-      stage_beta <= pop && word_stored && word_direct && word_beta;
+      stage_gamma <= pop && word_stored && word_gamma && (word_direct || gamma_open);
+      stage_beta <= pop && word_stored && word_beta && (word_direct || beta_open);
     end
   end
 
@@ -288,16 +316,18 @@
     stage_last <= head_last;
     stage_mode <= word_mode;
     stage_address <= word_index[7:0];
-    stage_buffer <= fill_buffer;
+    stage_buffer <= word_buffer;
     stage_data <= head_data;
   end
 
   // Hand the buffer to the replay
   assign allocate = take_first && word_data;
-  assign allocate_buffer = fill_buffer;
+  assign allocate_buffer = word_buffer;
   assign allocate_mode = word_mode;
-  assign park_gamma = take_first && word_gamma && !word_direct;
-  assign park_beta = take_first && word_beta && !word_direct;
+  assign park_gamma = take_first && word_gamma && !word_direct && !word_merge;
+  assign park_beta = take_first && word_beta && !word_direct && !word_merge;
+  assign merge_gamma = take_first && word_gamma && word_merge;
+  assign merge_beta = take_first && word_beta && word_merge;
   assign complete = advance && stage_end;
   assign parked = advance && stage_park_end;
   assign complete_buffer = stage_buffer;
@@ -312,7 +342,8 @@
   assign buffer_address = stage_address;
   assign buffer_data = stage_data;
 
-  // Write a direct row to its store, at the same address and from the same register
+  // Write a direct row to its store, at the same address and from the same register, and so also the words of a parked
+  // row that arrive once its copy has started
   assign direct_gamma_start = take_first && word_gamma;
   assign direct_beta_start = take_first && word_beta;
   assign direct_gamma = advance && stage_gamma;
diff -ruN a/rtl/top/sfu_param_copy.sv b/rtl/top/sfu_param_copy.sv
--- a/rtl/top/sfu_param_copy.sv
+++ b/rtl/top/sfu_param_copy.sv
@@ -7,24 +7,31 @@
   input  logic         scan_en,
 
   input  logic         park,
+  input  logic         merge,
   input  logic [1:0]   park_buffer,
   input  logic         parked,
   input  logic [1:0]   parked_buffer,
   input  logic [7:0]   parked_last_index,
+  input  logic [2:0]   buffer_writing,
+  input  logic [7:0]   buffer_write_address,
+  input  logic         direct_write,
   output logic [2:0]   held,
 
   input  logic         reader_add,
   input  logic         reader_end,
-  input  logic         reader_active,
-  input  logic [7:0]   reader_remaining,
-  input  logic         read_near,
   output logic         direct,
-  output logic         late,
-
+  output logic         mergeable,
+  output logic         merge_wait,
+  output logic         open,
+  output logic [1:0]   merge_buffer,
   output logic [1:0]   parked_count,
-  output logic [1:0]   copied_count,
-  output logic         copying,
-  output logic [7:0]   copy_index,
+
+  input  logic         decide_valid,
+  input  logic         decide_first,
+  input  logic         decide_use,
+  input  logic [1:0]   decide_target,
+  input  logic [2:0]   near_use,
+  output logic         forward,
 
   output logic [2:0]   buffer_read,
   output logic [7:0]   buffer_address,
@@ -38,45 +45,76 @@
   output logic [127:0] store_data
 );
 
-  // A data row reads the beta store BETA_OFFSET cycles after it reads its buffer, so the store stays taken that long
-  // after the last reader ends its replay.
-  localparam logic [3:0] STORE_WAIT = 4'(sfu_pkg::BETA_OFFSET - 1);
-
-  // A data row's replay starts 28 cycles after its first word at the earliest, with its words back to back
-  localparam logic [9:0] START_MARGIN = 10'd28;
+  // A data row reads the beta store BETA_OFFSET cycles after it reads its buffer, and a forwarded beta word takes the
+  // bus to the store one cycle later, so the store and its bus stay taken that long after the last reader ends its
+  // replay.
+  localparam logic [3:0] STORE_WAIT = 4'(sfu_pkg::BETA_OFFSET);
 
   logic [2:0]   full;
   logic [1:0]   entry_sequence [3];
-  logic [1:0]   entry_readers [3];
+  logic [1:0]   entry_ahead [3];
   logic [7:0]   entry_last [3];
   logic [2:0]   park_clk;
   logic [2:0]   last_clk;
 
+  logic [1:0]   copied_count;
   logic [1:0]   readers_added;
   logic [1:0]   readers_ended;
   logic [3:0]   store_wait;
+  logic [1:0]   outstanding;
+  logic         reader_since_park;
+
+  logic [2:0]   oldest;
+  logic [2:0]   second;
+  logic [2:0]   newest;
+  logic         oldest_found;
+  logic [1:0]   oldest_buffer;
+  logic         oldest_full;
+  logic [1:0]   oldest_ahead;
+  logic [7:0]   oldest_last;
+  logic [1:0]   second_buffer;
+  logic [7:0]   second_last;
 
-  logic [2:0]   next;
-  logic         next_found;
-  logic [1:0]   next_buffer;
-  logic         next_full;
-  logic [1:0]   next_readers;
-  logic [7:0]   next_last;
+  logic         copying;
+  logic [1:0]   copy_buffer;
+  logic [8:0]   top;
+  logic [8:0]   low;
+  logic [8:0]   open_top;
+  logic [8:0]   arrived;
+  logic [8:0]   arrived_now;
+  logic [8:0]   written;
+  logic         copy_writing;
   logic         launch;
-  logic [1:0]   pending;
-  logic [1:0]   ahead;
-  logic         wait_known;
-  logic [9:0]   launch_wait;
-  logic         late_next;
-  logic         late_q;
-  logic         park_q;
   logic         issue;
   logic         finish;
-  logic [1:0]   copy_buffer;
-  logic [7:0]   copy_last;
-  logic         launch_clk;
 
+  logic [7:0]   count;
+  logic [7:0]   index;
+  logic [1:0]   ahead;
+  logic         from_second;
+  logic         from_oldest;
+  logic         decide_forward;
+  logic         decide_write;
+
+  logic         forward2;
+  logic         write2;
+  logic [1:0]   buffer2;
+  logic [7:0]   index2;
+  logic         forward1;
+  logic         write1;
+  logic [1:0]   buffer1;
+  logic [7:0]   index1;
+  logic         forward_issue;
+  logic         forward_store;
+  logic         read_near;
+  logic         forward_near;
+
+  logic         read_issue;
+  logic [1:0]   read_buffer;
+  logic [7:0]   read_address;
+  logic         read_store;
   logic         fetch;
+  logic         fetch_store;
   logic [1:0]   fetch_buffer;
   logic [7:0]   fetch_address;
   logic         fetch_clk;
@@ -85,6 +123,7 @@
   logic         word_clk;
 
   // Keep each parked row's place in the copy order, the readers ahead of it and its last word
+  // A merged row writes into the buffer of the parked row before it, so the entry is incomplete again until it ends.
   for (genvar buffer = 0; buffer < 3; buffer++) begin : g_entry
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -93,6 +132,8 @@
       end else if (park && (park_buffer == 2'(buffer))) begin
         held[buffer] <= 1'b1;
         full[buffer] <= 1'b0;
+      end else if (merge && (park_buffer == 2'(buffer))) begin
+        full[buffer] <= 1'b0;
       end else begin
         if (finish && (copy_buffer == 2'(buffer))) begin
           held[buffer] <= 1'b0;
@@ -107,6 +148,15 @@
     logic [1:0] readers_ahead;
     logic [7:0] last_index;
 
+    // Count down the readers ahead of the row as they end, which they do in order
+    always_ff @(posedge clk) begin
+      if (park && (park_buffer == 2'(buffer))) begin
+        readers_ahead <= outstanding - 2'(reader_end);
+      end else if (reader_end && (readers_ahead != 2'd0)) begin
+        readers_ahead <= readers_ahead - 2'd1;
+      end
+    end
+
     sfu_clock_gate u_park_gate (
       .clk(clk),
       .enable(park && (park_buffer == 2'(buffer))),
@@ -116,40 +166,58 @@
 
     always_ff @(posedge park_clk[buffer]) begin
       sequence_number <= parked_count;
-      readers_ahead <= readers_added;
     end
 
+    // Take the longer of a merged row and the row that it joins
+    logic park_here;
+    logic parked_here;
+
+    assign park_here = park && (park_buffer == 2'(buffer));
+    assign parked_here = parked && (parked_buffer == 2'(buffer));
+
     sfu_clock_gate u_last_gate (
       .clk(clk),
-      .enable(parked && (parked_buffer == 2'(buffer))),
+      .enable(park_here || parked_here),
       .test_enable(scan_en),
       .gated_clk(last_clk[buffer])
     );
 
     always_ff @(posedge last_clk[buffer]) begin
-      last_index <= parked_last_index;
+      if (park_here) begin
+        last_index <= 8'd0;
+      end else if (parked_last_index > last_index) begin
+        last_index <= parked_last_index;
+      end
     end
 
     assign entry_sequence[buffer] = sequence_number;
-    assign entry_readers[buffer] = readers_ahead;
+    assign entry_ahead[buffer] = readers_ahead;
     assign entry_last[buffer] = last_index;
-    assign next[buffer] = held[buffer] && (sequence_number == copied_count);
+    assign oldest[buffer] = held[buffer] && (sequence_number == copied_count);
+    assign second[buffer] = held[buffer] && (sequence_number == copied_count + 2'd1);
+    assign newest[buffer] = held[buffer] && (sequence_number == parked_count - 2'd1);
   end
 
   // Count parked rows, finished copies and the rows that read the store, modulo four
-  // At most three rows wait in buffers, so the counts never lap each other.
+  // At most three rows wait in buffers and at most three readers hold them, so the counts never lap each other.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parked_count <= 2'd0;
       copied_count <= 2'd0;
       readers_added <= 2'd0;
       readers_ended <= 2'd0;
+      reader_since_park <= 1'b0;
       store_wait <= 4'd0;
     end else begin
       parked_count <= parked_count + 2'(park);
       copied_count <= copied_count + 2'(finish);
       readers_added <= readers_added + 2'(reader_add);
       readers_ended <= readers_ended + 2'(reader_end);
+      if (park) begin
+        reader_since_park <= 1'b0;
+      end else if (reader_add) begin
+        reader_since_park <= 1'b1;
+      end
       if (reader_end) begin
         store_wait <= STORE_WAIT;
       end else if (advance && (store_wait != 4'd0)) begin
@@ -158,86 +226,117 @@
     end
   end
 
+  assign outstanding = readers_added - readers_ended;
+
   // Write a row straight into the store only while no row ahead still reads it or waits to be copied
   assign direct = (readers_added == readers_ended) && (store_wait == 4'd0) && (parked_count == copied_count) && !fetch
                   && !store_write;
 
-  // Start the oldest parked row once it is complete and every row ahead of it has read the store
+  // Find the oldest and second parked rows and the newest one
   always_comb begin
-    next_found = 1'b1;
-    if (next[0]) begin
-      next_buffer = 2'd0;
-    end else if (next[1]) begin
-      next_buffer = 2'd1;
-    end else if (next[2]) begin
-      next_buffer = 2'd2;
+    oldest_found = 1'b1;
+    if (oldest[0]) begin
+      oldest_buffer = 2'd0;
+    end else if (oldest[1]) begin
+      oldest_buffer = 2'd1;
+    end else if (oldest[2]) begin
+      oldest_buffer = 2'd2;
     end else begin
-      next_buffer = 2'd0;
-      next_found = 1'b0;
+      oldest_buffer = 2'd0;
+      oldest_found = 1'b0;
     end
+    second_buffer = second[1] ? 2'd1 : (second[2] ? 2'd2 : 2'd0);
+    merge_buffer = newest[1] ? 2'd1 : (newest[2] ? 2'd2 : 2'd0);
   end
 
   always_comb begin
-    case (next_buffer)
+    case (oldest_buffer)
       2'd1: begin
-        next_full = full[1];
-        next_readers = entry_readers[1];
-        next_last = entry_last[1];
+        oldest_full = full[1];
+        oldest_ahead = entry_ahead[1];
+        oldest_last = entry_last[1];
       end
       2'd2: begin
-        next_full = full[2];
-        next_readers = entry_readers[2];
-        next_last = entry_last[2];
+        oldest_full = full[2];
+        oldest_ahead = entry_ahead[2];
+        oldest_last = entry_last[2];
       end
       default: begin
-        next_full = full[0];
-        next_readers = entry_readers[0];
-        next_last = entry_last[0];
+        oldest_full = full[0];
+        oldest_ahead = entry_ahead[0];
+        oldest_last = entry_last[0];
       end
     endcase
+    case (second_buffer)
+      2'd1: second_last = entry_last[1];
+      2'd2: second_last = entry_last[2];
+      default: second_last = entry_last[0];
+    endcase
   end
 
-  assign launch = !copying && next_found && next_full && (readers_ended == next_readers) && (store_wait == 4'd0);
+  // Join a parameter row to the newest parked row of its store while no data row that reads the store lies between
+  // them, or every such row has ended its replay and its last reads. The store then sees both rows at once, and no
+  // further buffer is taken.
+  assign mergeable = (parked_count != copied_count) && (!reader_since_park || ((outstanding == 2'd0)
+                                                                               && (store_wait == 4'd0)));
+
+  // Hold a parameter row at the FIFO head while it can join the newest parked row as soon as the last reader's reads
+  // are done. Parked in a buffer of its own, it would let three parked rows hold every buffer while the copy of the
+  // oldest, up to 256 words, keeps the next data row out.
+  assign merge_wait = (parked_count != copied_count) && reader_since_park && (outstanding == 2'd0)
+                      && (store_wait != 4'd0);
+
+  // Copy the oldest parked row from its last word down, once every row ahead of it has read the store and the row is
+  // complete. Words low to top - 1 are still to be written. A data row that needs them before the copy is done reads its
+  // first words from the buffer, so the copy leaves the low words for last.
+  assign open_top = copying ? top : ({1'b0, oldest_last} + 9'd1);
+  assign launch = !copying && oldest_found && (oldest_ahead == 2'd0) && (store_wait == 4'd0);
+
+  // Launch a row that is still arriving as well, once the store is free. Its words from then on go straight into the
+  // store too, and only the words already in the buffer are left to copy.
+  assign open = copying && !oldest_full;
 
-  // Hold back a data row that would reach its replay before the copy ahead of it has issued its words
-  // The wait until the oldest parked row starts copying is known once the last row ahead of it that reads the store
-  // is replaying. Two parked rows, or a reader ahead that has not started, hold the row until that is so, since the
-  // store cannot take the writes of one row and the reads of the next any faster.
-  assign pending = parked_count - copied_count;
-  assign ahead = next_readers - readers_ended;
+  // Count the words written into the newest parked row's buffer
+  assign written = {1'b0, buffer_write_address} + 9'd1;
 
   always_comb begin
-    wait_known = 1'b1;
-    if (ahead == 2'd0) begin
-      launch_wait = {6'd0, store_wait} + 10'd1;
-    end else if ((ahead == 2'd1) && reader_active) begin
-      launch_wait = {2'd0, reader_remaining} + {6'd0, STORE_WAIT} + 10'd2;
-    end else begin
-      launch_wait = 10'd0;
-      wait_known = 1'b0;
-    end
+    case (merge_buffer)
+      2'd1: arrived_now = (buffer_writing[1] && (written > arrived)) ? written : arrived;
+      2'd2: arrived_now = (buffer_writing[2] && (written > arrived)) ? written : arrived;
+      default: arrived_now = (buffer_writing[0] && (written > arrived)) ? written : arrived;
+    endcase
   end
 
-  assign late_next = (pending != 2'd0)
-                     && (pending[1] || (!copying && (!wait_known || (launch_wait > START_MARGIN))));
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      late_q <= 1'b0;
-      park_q <= 1'b0;
+      arrived <= 9'd0;
+    end else if (park) begin
+      arrived <= 9'd0;
     end else begin
-      late_q <= late_next;
-      park_q <= park;
+      arrived <= arrived_now;
     end
   end
 
-  // Take a row parked in the last cycle as late too, because late_q does not see it yet
-  assign late = late_q || park_q;
+  always_comb begin
+    case (copy_buffer)
+      2'd1: copy_writing = buffer_writing[1];
+      2'd2: copy_writing = buffer_writing[2];
+      default: copy_writing = buffer_writing[0];
+    endcase
+  end
 
-  // Copy one word a cycle whatever advance does
-  // A read is not issued when a store read can fall in the cycle of its write, two cycles later.
-  assign issue = copying && !read_near;
-  assign finish = issue && (copy_index == copy_last);
+  // Copy one word a cycle whatever advance does, once the row is complete
+  // The copy stops while a store read can fall within two cycles, whether or not the pipeline advances in between,
+  // while a forwarded word holds the read and capture registers, and while a merged row starts.
+  assign read_near = (near_use[0] && !forward2) || (near_use[1] && !forward1) || (near_use[2] && !forward);
+  assign forward_near = decide_forward || forward2 || forward1 || forward;
+
+  assign issue = copying && oldest_full && (top > low) && !read_near && !forward_near && !copy_writing
+                 && !(merge && (park_buffer == copy_buffer));
+
+  // The buffer is released only once no forwarded read of it is still to come
+  assign finish = copying && (top <= low) && oldest_full && !forward2 && !forward1
+                  && !(merge && (park_buffer == copy_buffer));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -249,53 +348,117 @@
     end
   end
 
-  sfu_clock_gate u_launch_gate (
-    .clk(clk),
-    .enable(launch),
-    .test_enable(scan_en),
-    .gated_clk(launch_clk)
-  );
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      copy_buffer <= 2'd0;
+      top <= 9'd0;
+    end else if (launch) begin
+      copy_buffer <= oldest_buffer;
+      top <= oldest_full ? ({1'b0, oldest_last} + 9'd1) : arrived_now;
+    end else if (copying && copy_writing && !direct_write && (written > top)) begin
+      top <= written;
+    end else if (issue) begin
+      top <= top - 9'd1;
+    end
+  end
 
-  always_ff @(posedge launch_clk) begin
-    copy_buffer <= next_buffer;
-    copy_last <= next_last;
+  // Words below low were written by the forwarded reads of data rows, and a row merged into the oldest one writes over
+  // them in its buffer.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      low <= 9'd0;
+    end else if (finish || (merge && (park_buffer == oldest_buffer))) begin
+      low <= 9'd0;
+    end else if (forward_store && ({1'b0, index1} == low)) begin
+      low <= low + 9'd1;
+    end
   end
 
+  // Decide, three stages ahead of the store read, where each word of a data row comes from
+  // A row reads the newest parked row ahead of it where that row has the word, then the oldest one where its copy has
+  // not yet written the word, and otherwise the store. At most two rows of one store are parked ahead of a data row
+  // that replays, since the row holds the third buffer. The word just above the copy's range is read from the buffer
+  // too, so that the write of the last forwarded word two cycles later never meets a read of the store.
   always_ff @(posedge clk) begin
-    if (launch) begin
-      copy_index <= 8'd0;
-    end else if (issue) begin
-      copy_index <= copy_index + 8'd1;
+    if (advance && decide_valid) begin
+      count <= index + 8'd1;
+    end
+  end
+
+  assign index = decide_first ? 8'd0 : count;
+  assign ahead = decide_target - copied_count;
+  assign from_second = (ahead == 2'd2) && (index <= second_last);
+  assign from_oldest = (ahead != 2'd0) && !from_second && (index <= oldest_last) && ({1'b0, index} >= low)
+                       && ({1'b0, index} <= open_top) && (open_top > low);
+  assign decide_forward = decide_valid && decide_use && (from_second || from_oldest);
+  assign decide_write = decide_valid && decide_use && from_oldest && ({1'b0, index} < open_top);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      forward2 <= 1'b0;
+      write2 <= 1'b0;
+      forward1 <= 1'b0;
+      write1 <= 1'b0;
+      forward <= 1'b0;
+    end else if (advance) begin
+      forward2 <= decide_forward;
+      write2 <= decide_write;
+      forward1 <= forward2;
+      write1 <= write2;
+      forward <= forward1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (advance) begin
+      buffer2 <= from_second ? second_buffer : oldest_buffer;
+      index2 <= index;
+      buffer1 <= buffer2;
+      index1 <= index2;
     end
   end
 
+  // Read a forwarded word one stage ahead of the store read. Its write two cycles later is dropped when the word
+  // behind it reads the store, and the copy then writes it later.
+  assign forward_issue = advance && forward1;
+  assign forward_store = forward_issue && write1 && !(near_use[0] && !forward2);
+
+  assign read_issue = issue || forward_issue;
+  assign read_buffer = forward_issue ? buffer1 : copy_buffer;
+  assign read_address = forward_issue ? index1 : 8'(top - 9'd1);
+  assign read_store = issue || forward_store;
+
   // Read the row buffer
-  assign buffer_read[0] = issue && (copy_buffer == 2'd0);
-  assign buffer_read[1] = issue && (copy_buffer == 2'd1);
-  assign buffer_read[2] = issue && (copy_buffer == 2'd2);
-  assign buffer_address = copy_index;
+  assign buffer_read[0] = read_issue && (read_buffer == 2'd0);
+  assign buffer_read[1] = read_issue && (read_buffer == 2'd1);
+  assign buffer_read[2] = read_issue && (read_buffer == 2'd2);
+  assign buffer_address = read_address;
 
   // Capture the word in the cycle after the read and write it in the next
+  // A forwarded word stays in the register through the cycle after its store slot, where the read capture takes it
+  // from the bus to the store.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fetch <= 1'b0;
+      fetch_store <= 1'b0;
       store_write <= 1'b0;
     end else begin
-      fetch <= issue;
-      store_write <= fetch;
+      fetch <= read_issue;
+      fetch_store <= read_store;
+      store_write <= fetch && fetch_store;
     end
   end
 
   sfu_clock_gate u_fetch_gate (
     .clk(clk),
-    .enable(issue),
+    .enable(read_issue),
     .test_enable(scan_en),
     .gated_clk(fetch_clk)
   );
 
   always_ff @(posedge fetch_clk) begin
-    fetch_buffer <= copy_buffer;
-    fetch_address <= copy_index;
+    fetch_buffer <= read_buffer;
+    fetch_address <= read_address;
   end
 
   always_comb begin
@@ -318,7 +481,7 @@
     store_address <= fetch_address;
   end
 
-  // Share the bus to the store with the rows written straight in, which never overlap a copy
-  assign store_data = store_write ? word : direct_data;
+  // Share the bus to the store with the rows written straight in, which never overlap a copy or a forwarded word
+  assign store_data = direct_write ? direct_data : word;
 
 endmodule
diff -ruN a/rtl/top/sfu_param_store.sv b/rtl/top/sfu_param_store.sv
--- a/rtl/top/sfu_param_store.sv
+++ b/rtl/top/sfu_param_store.sv
@@ -17,6 +17,10 @@
   input  logic         beta_read_valid,
   input  logic         beta_read_first,
   input  logic         beta_read_use,
+  input  logic         gamma_forward,
+  input  logic         beta_forward,
+  input  logic [127:0] gamma_forward_word,
+  input  logic [127:0] beta_forward_word,
 
   input  logic         direct_gamma,
   input  logic         direct_beta,
@@ -47,7 +51,10 @@
   localparam logic [127:0] GAMMA_DEFAULT = {8{16'h3F80}};
   localparam logic [127:0] BETA_DEFAULT = '0;
 
+  logic         gamma_take;
   logic         gamma_read;
+  logic         gamma_forwarded;
+  logic [127:0] gamma_macro_data;
   logic [7:0]   gamma_index;
   logic [7:0]   gamma_next;
   logic         gamma_valid1;
@@ -55,7 +62,10 @@
   logic [127:0] gamma_hold_data;
   logic         gamma_lane_clk;
 
+  logic         beta_take;
   logic         beta_read;
+  logic         beta_forwarded;
+  logic [127:0] beta_macro_data;
   logic [7:0]   beta_index;
   logic [7:0]   beta_next;
   logic         beta_valid1;
@@ -79,9 +89,13 @@
   end
 
   // Step the read addresses with the words of the row
-  assign gamma_read = advance & gamma_read_valid & gamma_read_use;
+  // A word that its copy engine forwards from a row buffer is not read from the store, whose port then takes the
+  // copy's write.
+  assign gamma_take = advance & gamma_read_valid & gamma_read_use;
+  assign gamma_read = gamma_take & ~gamma_forward;
   assign gamma_next = gamma_read_first ? 8'd0 : gamma_index;
-  assign beta_read = advance & beta_read_valid & beta_read_use;
+  assign beta_take = advance & beta_read_valid & beta_read_use;
+  assign beta_read = beta_take & ~beta_forward;
   assign beta_next = beta_read_first ? 8'd0 : beta_index;
 
   always_ff @(posedge clk) begin
@@ -94,8 +108,8 @@
   end
 
   // Store ports
-  // The feeder writes a row straight in only while no row still has to read the store, and a copy gives way to every
-  // read, so a write never meets a read.
+  // The feeder writes a row straight in only while no row still has to read the store, and a copy writes only where
+  // no read can fall, so a write never meets a read.
   assign gamma_enable = direct_gamma | gamma_copy_write | gamma_read;
   assign gamma_write = direct_gamma | gamma_copy_write;
   assign gamma_address = direct_gamma ? direct_index : (gamma_copy_write ? gamma_copy_address : gamma_next);
@@ -105,14 +119,27 @@
   assign beta_address = direct_beta ? direct_index : (beta_copy_write ? beta_copy_address : beta_next);
   assign beta_write_data = beta_write_word;
 
-  // Capture the reads
+  // Capture the reads, taking a forwarded word from the copy engine in the same cycle as a store word
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gamma_forwarded <= 1'b0;
+      beta_forwarded <= 1'b0;
+    end else begin
+      gamma_forwarded <= gamma_take & gamma_forward;
+      beta_forwarded <= beta_take & beta_forward;
+    end
+  end
+
+  assign gamma_macro_data = gamma_forwarded ? gamma_forward_word : gamma_read_data;
+  assign beta_macro_data = beta_forwarded ? beta_forward_word : beta_read_data;
+
   sfu_read_hold #(.WIDTH(128)) u_gamma_hold (
     .clk(clk),
     .rst_n(rst_n),
     .advance(advance),
     .scan_en(scan_en),
-    .read(gamma_read),
-    .macro_data(gamma_read_data),
+    .read(gamma_take),
+    .macro_data(gamma_macro_data),
     .data(gamma_hold_data)
   );
 
@@ -121,8 +148,8 @@
     .rst_n(rst_n),
     .advance(advance),
     .scan_en(scan_en),
-    .read(beta_read),
-    .macro_data(beta_read_data),
+    .read(beta_take),
+    .macro_data(beta_macro_data),
     .data(beta_hold_data)
   );
 
diff -ruN a/rtl/top/sfu_replay.sv b/rtl/top/sfu_replay.sv
--- a/rtl/top/sfu_replay.sv
+++ b/rtl/top/sfu_replay.sv
@@ -27,18 +27,9 @@
   output logic         beta_reader_add,
   output logic         gamma_reader_end,
   output logic         beta_reader_end,
-  output logic         gamma_reader_active,
-  output logic         beta_reader_active,
-  output logic [7:0]   reader_remaining,
 
   input  logic [1:0]   gamma_parked,
-  input  logic [1:0]   gamma_copied,
-  input  logic         gamma_copying,
-  input  logic [7:0]   gamma_copy_index,
   input  logic [1:0]   beta_parked,
-  input  logic [1:0]   beta_copied,
-  input  logic         beta_copying,
-  input  logic [7:0]   beta_copy_index,
 
   output logic [2:0]   buffer_read,
   output logic [7:0]   buffer_address,
@@ -57,6 +48,8 @@
   output logic [1:0]   p2_buffer,
   output logic         p2_use_gamma,
   output logic         p2_use_beta,
+  output logic [1:0]   p2_gamma_target,
+  output logic [1:0]   p2_beta_target,
 
   output logic         empty
 );
@@ -95,6 +88,8 @@
   logic [11:0]            current_length;
   logic                   current_use_gamma;
   logic                   current_use_beta;
+  logic [1:0]             current_gamma_target;
+  logic [1:0]             current_beta_target;
 
   logic                   ending;
   logic                   slot_free;
@@ -107,8 +102,6 @@
   logic [1:0]             candidate_gamma_target;
   logic [1:0]             candidate_beta_target;
   logic                   candidate_ready;
-  logic                   gamma_clear;
-  logic                   beta_clear;
   logic                   start;
   logic [8:0]             full_words;
   logic [7:0]             partial_lanes;
@@ -122,6 +115,8 @@
   logic                   stage1_mode;
   logic                   stage1_use_gamma;
   logic                   stage1_use_beta;
+  logic [1:0]             stage1_gamma_target;
+  logic [1:0]             stage1_beta_target;
   logic                   stage1_nan;
 
   logic [127:0]           macro_data;
@@ -223,18 +218,10 @@
   assign candidate_use_gamma = pick(row_use_gamma, candidate);
   assign candidate_use_beta = pick(row_use_beta, candidate);
 
-  // Wait for the gamma and beta rows copied ahead of the row. The last of them may still be copying once it has
-  // issued every word that the row reads, because the copy then gives way to the row's reads.
-  assign gamma_clear = !candidate_use_gamma || (candidate_gamma_target == gamma_copied)
-                       || ((candidate_gamma_target == gamma_copied + 2'd1) && gamma_copying
-                           && (gamma_copy_index > candidate_last_index));
-  assign beta_clear = !candidate_use_beta || (candidate_beta_target == beta_copied)
-                      || ((candidate_beta_target == beta_copied + 2'd1) && beta_copying
-                          && (beta_copy_index > candidate_last_index));
-
+  // A row never waits for the copies of gamma and beta rows ahead of it, because it reads the words that they have not
+  // yet written from their buffers. It carries the number of parked rows ahead of it, to find them.
   assign candidate_ready = pick(ready, candidate);
-  assign start = advance && slot_free && (queued != 2'd0) && pick(stored, candidate) && candidate_ready
-                 && gamma_clear && beta_clear;
+  assign start = advance && slot_free && (queued != 2'd0) && pick(stored, candidate) && candidate_ready;
 
   // Row table
   for (genvar buffer = 0; buffer < 3; buffer++) begin : g_table
@@ -346,9 +333,6 @@
   assign beta_reader_add = allocate && allocate_mode && beta_stored;
   assign gamma_reader_end = advance && ending && current_use_gamma;
   assign beta_reader_end = advance && ending && current_use_beta;
-  assign gamma_reader_active = active && current_use_gamma;
-  assign beta_reader_active = active && current_use_beta;
-  assign reader_remaining = last_index - index;
 
   always_ff @(posedge clk) begin
     if (start) begin
@@ -357,6 +341,8 @@
       current_length <= candidate_length;
       current_use_gamma <= candidate_use_gamma;
       current_use_beta <= candidate_use_beta;
+      current_gamma_target <= candidate_gamma_target;
+      current_beta_target <= candidate_beta_target;
     end
   end
 
@@ -394,6 +380,8 @@
       stage1_mode <= current_mode;
       stage1_use_gamma <= current_use_gamma;
       stage1_use_beta <= current_use_beta;
+      stage1_gamma_target <= current_gamma_target;
+      stage1_beta_target <= current_beta_target;
       p2_first <= stage1_first;
       p2_last <= stage1_last;
       p2_buffer <= stage1_buffer;
@@ -401,6 +389,8 @@
       p2_mode <= stage1_mode;
       p2_use_gamma <= stage1_use_gamma;
       p2_use_beta <= stage1_use_beta;
+      p2_gamma_target <= stage1_gamma_target;
+      p2_beta_target <= stage1_beta_target;
       p2_nan <= stage1_nan;
     end
   end
diff -ruN a/rtl/top/sfu_row_register.sv b/rtl/top/sfu_row_register.sv
--- a/rtl/top/sfu_row_register.sv
+++ b/rtl/top/sfu_row_register.sv
@@ -18,6 +18,8 @@
   input  logic [1:0]  p2_buffer,
   input  logic        p2_use_gamma,
   input  logic        p2_use_beta,
+  input  logic [1:0]  p2_gamma_target,
+  input  logic [1:0]  p2_beta_target,
 
   output logic [15:0] tile_row_max,
   output logic [31:0] tile_row_offset,
@@ -30,8 +32,16 @@
   output logic        beta_read_valid,
   output logic        beta_read_first,
   output logic        beta_read_use,
-  output logic        gamma_read_near,
-  output logic        beta_read_near
+  output logic        gamma_decide_valid,
+  output logic        gamma_decide_first,
+  output logic        gamma_decide_use,
+  output logic [1:0]  gamma_decide_target,
+  output logic [2:0]  gamma_near_use,
+  output logic        beta_decide_valid,
+  output logic        beta_decide_first,
+  output logic        beta_decide_use,
+  output logic [1:0]  beta_decide_target,
+  output logic [2:0]  beta_near_use
 );
 
   // Stages are counted in cycles after the element is at the tiles, and a store read takes two cycles to reach them.
@@ -54,6 +64,8 @@
   logic [1:0]        stage_buffer [STAGES];
   logic [STAGES-1:0] stage_use_gamma;
   logic [STAGES-1:0] stage_use_beta;
+  logic [1:0]        stage_gamma_target [STAGES];
+  logic [1:0]        stage_beta_target [STAGES];
 
   logic [15:0]       max_source;
   logic [31:0]       offset_source;
@@ -98,6 +110,8 @@
   assign stage_buffer[0] = p2_buffer;
   assign stage_use_gamma[0] = p2_use_gamma;
   assign stage_use_beta[0] = p2_use_beta;
+  assign stage_gamma_target[0] = p2_gamma_target;
+  assign stage_beta_target[0] = p2_beta_target;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -119,6 +133,8 @@
     always_ff @(posedge clk) begin
       if (advance) begin
         stage_buffer[stage] <= stage_buffer[stage-1];
+        stage_gamma_target[stage] <= stage_gamma_target[stage-1];
+        stage_beta_target[stage] <= stage_beta_target[stage-1];
       end
     end
   end
@@ -187,8 +203,17 @@
   assign beta_read_first = stage_first[BETA_STAGE];
   assign beta_read_use = stage_use_beta[BETA_STAGE];
 
-  // Flag a store read that can fall within two cycles, whether or not the pipeline advances in between
-  assign gamma_read_near = |(stage_valid[GAMMA_STAGE:GAMMA_STAGE-2] & stage_use_gamma[GAMMA_STAGE:GAMMA_STAGE-2]);
-  assign beta_read_near = |(stage_valid[BETA_STAGE:BETA_STAGE-2] & stage_use_beta[BETA_STAGE:BETA_STAGE-2]);
+  // Give the copy engines each word three stages ahead of its store read, where it decides the word's source, and
+  // flag the words in the last three stages before the read
+  assign gamma_decide_valid = stage_valid[GAMMA_STAGE-3];
+  assign gamma_decide_first = stage_first[GAMMA_STAGE-3];
+  assign gamma_decide_use = stage_use_gamma[GAMMA_STAGE-3];
+  assign gamma_decide_target = stage_gamma_target[GAMMA_STAGE-3];
+  assign gamma_near_use = stage_valid[GAMMA_STAGE:GAMMA_STAGE-2] & stage_use_gamma[GAMMA_STAGE:GAMMA_STAGE-2];
+  assign beta_decide_valid = stage_valid[BETA_STAGE-3];
+  assign beta_decide_first = stage_first[BETA_STAGE-3];
+  assign beta_decide_use = stage_use_beta[BETA_STAGE-3];
+  assign beta_decide_target = stage_beta_target[BETA_STAGE-3];
+  assign beta_near_use = stage_valid[BETA_STAGE:BETA_STAGE-2] & stage_use_beta[BETA_STAGE:BETA_STAGE-2];
 
 endmodule
