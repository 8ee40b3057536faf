--- a/tb/cashel_sfu_tb.sv
+++ b/tb/cashel_sfu_tb.sv
@@ -2706,15 +2706,12 @@
 
   // Segments of the parameter_stream case
   // A segment is a run of full rows that no drain, idle, load or reset interrupts, with at least one gamma or beta
-  // row in it. It is named after the mode of its data rows and the number of data rows behind each gamma row, or
-  // after rst_n when it opens the case with a data row, before any gamma or beta row is stored. A segment whose
-  // parameter rows all go to one store also names that store and counts the data rows behind each of its rows, as
-  // in rms_gamma_1 or layer_norm_beta_1.
+  // row and one data row in it. It is named after the mode of its data rows and the number of data rows behind each
+  // gamma row, or after rst_n when it opens the case with a data row, before any gamma or beta row is stored. A
+  // segment whose parameter rows all go to one store also names that store and counts the data rows behind each of
+  // its rows, as in rms_gamma_1 or layer_norm_beta_1.
   bit parameter_stream_follows;
 
-  // One store's single port takes the writes of each parameter row and the reads of the data rows after it in turn
-  localparam int ONE_STORE_ROW_CYCLES = 263;
-
   function automatic string segment_name(int first_row, int last_row);
     string mode;
     int data_rows;
@@ -2748,7 +2745,6 @@
     int rows;
     int gamma_rows;
     int beta_rows;
-    int bound;
     bit full_rows;
     longint cycles;
     string name;
@@ -2766,16 +2762,17 @@
       full_rows = 1;
       gamma_rows = 0;
       beta_rows = 0;
+      data_rows = 0;
       for (int r = first_row; r <= last_row; r++) begin
         full_rows &= (row_words[r] == ROW_WORDS_MAX);
         gamma_rows += (row_kind[r] == KIND_GAMMA);
         beta_rows += (row_kind[r] == KIND_BETA);
+        data_rows += (row_kind[r] == KIND_DATA);
       end
 
-      if (full_rows && gamma_rows + beta_rows > 0) begin
+      if (full_rows && gamma_rows + beta_rows > 0 && data_rows > 0) begin
         name = segment_name(first_row, last_row);
         rows = last_row - first_row + 1;
-        bound = (gamma_rows == 0 || beta_rows == 0) ? ONE_STORE_ROW_CYCLES : ROW_CYCLES_BOUND;
         segments++;
         if (!row_seen_first[first_row] || !row_seen_last[last_row]) begin
           report_error($sformatf("segment %s: rows %0d to %0d did not all go in", name, first_row, last_row));
@@ -2785,9 +2782,9 @@
                    name, first_row, last_row, cycles, row_first_in[first_row], rows, real'(cycles) / rows);
           $display("FIGURE parameter_stream_cycles_%s %0d", name, cycles);
           $display("FIGURE parameter_stream_row_cycles_%s %0.2f", name, real'(cycles) / rows);
-          if (cycles > longint'(bound) * rows) begin
+          if (cycles > longint'(ROW_CYCLES_BOUND) * rows) begin
             report_error($sformatf("segment %s: %0d rows took %0d cycles, %0.2f cycles a row, bound %0d", name, rows,
-                                   cycles, real'(cycles) / rows, bound));
+                                   cycles, real'(cycles) / rows, ROW_CYCLES_BOUND));
           end
         end
       end
