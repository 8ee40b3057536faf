--- a/rtl/cashel_sfu.sv
+++ b/rtl/cashel_sfu.sv
@@ -42,6 +42,7 @@
   logic                settings_req;
   logic                settings_ack;
   logic                settings_mode;
+  logic                settings_rms;
   logic [11:0]         settings_length;
   logic [3:0]          settings_pn;
   logic [40:0]         settings_recip_mean;
@@ -56,6 +57,7 @@
   logic                credits_enable;
   logic                desc_bank;
   logic                desc_mode;
+  logic                desc_rms;
   logic [11:0]         desc_length;
   logic [3:0]          desc_pn;
   logic [40:0]         desc_recip_mean;
@@ -132,12 +134,14 @@
   logic [7:0]          part_nan;
   logic [7:0]          part_empty;
   logic                reduce_mode;
+  logic                reduce_rms;
   logic [11:0]         reduce_length;
   logic [3:0]          reduce_pn;
   logic [40:0]         reduce_recip_mean;
   logic [31:0]         reduce_epsilon;
   logic                red_valid;
   logic                red_mode;
+  logic                red_rms;
   logic [15:0]         red_max;
   logic [42:0]         red_s1;
   logic [42:0]         red_s2;
@@ -236,6 +240,7 @@
     .settings_req(settings_req),
     .settings_ack(settings_ack),
     .settings_mode(settings_mode),
+    .settings_rms(settings_rms),
     .settings_length(settings_length),
     .settings_pn(settings_pn),
     .settings_recip_mean(settings_recip_mean),
@@ -263,6 +268,7 @@
     .settings_req(settings_req),
     .settings_ack(settings_ack),
     .settings_mode(settings_mode),
+    .settings_rms(settings_rms),
     .settings_length(settings_length),
     .settings_pn(settings_pn),
     .settings_recip_mean(settings_recip_mean),
@@ -272,6 +278,7 @@
     .credits_enable(credits_enable),
     .desc_bank(desc_bank),
     .desc_mode(desc_mode),
+    .desc_rms(desc_rms),
     .desc_length(desc_length),
     .desc_pn(desc_pn),
     .desc_recip_mean(desc_recip_mean),
@@ -314,6 +321,7 @@
     .pop(pop),
     .desc_bank(desc_bank),
     .desc_mode(desc_mode),
+    .desc_rms(desc_rms),
     .desc_length(desc_length),
     .desc_pn(desc_pn),
     .desc_recip_mean(desc_recip_mean),
@@ -344,6 +352,7 @@
     .p1_mode(p1_mode),
     .p1_x(p1_x),
     .reduce_mode(reduce_mode),
+    .reduce_rms(reduce_rms),
     .reduce_length(reduce_length),
     .reduce_pn(reduce_pn),
     .reduce_recip_mean(reduce_recip_mean),
@@ -731,6 +740,7 @@
     .scan_en(scan_en),
     .part_valid(&part_valid),
     .mode(reduce_mode),
+    .rms(reduce_rms),
     .part_max(part_max),
     .part_s1(part_s1),
     .part_s2(part_s2),
@@ -738,6 +748,7 @@
     .part_empty(part_empty),
     .red_valid(red_valid),
     .red_mode(red_mode),
+    .red_rms(red_rms),
     .red_max(red_max),
     .red_s1(red_s1),
     .red_s2(red_s2),
@@ -751,6 +762,7 @@
     .scan_en(scan_en),
     .red_valid(red_valid),
     .red_mode(red_mode),
+    .red_rms(red_rms),
     .red_max(red_max),
     .red_s1(red_s1),
     .red_s2(red_s2),
--- a/rtl/top/sfu_feeder.sv
+++ b/rtl/top/sfu_feeder.sv
@@ -16,6 +16,7 @@
 
   output logic         desc_bank,
   input  logic         desc_mode,
+  input  logic         desc_rms,
   input  logic [11:0]  desc_length,
   input  logic [3:0]   desc_pn,
   input  logic [40:0]  desc_recip_mean,
@@ -52,6 +53,7 @@
   output logic [127:0] p1_x,
 
   output logic         reduce_mode,
+  output logic         reduce_rms,
   output logic [11:0]  reduce_length,
   output logic [3:0]   reduce_pn,
   output logic [40:0]  reduce_recip_mean,
@@ -68,6 +70,7 @@
   logic                     row_beta;
   logic                     row_direct;
   logic                     row_mode;
+  logic                     row_rms;
   logic [11:0]              row_length;
   logic [3:0]               row_pn;
   logic [40:0]              row_recip_mean;
@@ -82,6 +85,7 @@
   logic                     word_data;
   logic                     word_direct;
   logic                     word_mode;
+  logic                     word_rms;
   logic [11:0]              word_length;
   logic [8:0]               word_index;
   logic                     word_stored;
@@ -123,6 +127,7 @@
   // no row buffer and no replay, so that a short row behind it does not wait for the replay of a long one.
   assign word_direct = head_first ? ((word_gamma || word_beta) && store_idle) : row_direct;
   assign word_mode = head_first ? desc_mode : row_mode;
+  assign word_rms = head_first ? desc_rms : row_rms;
   assign word_length = head_first ? desc_length : row_length;
   assign word_index = head_first ? 9'd0 : row_index;
   assign word_stored = !word_index[8];
@@ -180,6 +185,7 @@
 
   always_ff @(posedge row_clk) begin
     row_mode <= desc_mode;
+    row_rms <= desc_rms;
     row_length <= desc_length;
     row_pn <= desc_pn;
     row_recip_mean <= desc_recip_mean;
@@ -332,6 +338,7 @@
 
   always_ff @(posedge reduce_clk) begin
     reduce_mode <= word_mode;
+    reduce_rms <= word_rms;
     reduce_length <= word_length;
     reduce_pn <= head_first ? desc_pn : row_pn;
     reduce_recip_mean <= head_first ? desc_recip_mean : row_recip_mean;
--- a/rtl/top/sfu_moments.sv
+++ b/rtl/top/sfu_moments.sv
@@ -10,6 +10,7 @@
   input  logic [42:0]        red_s2,
   input  logic               red_nan,
   input  logic               red_mode,
+  input  logic               red_rms,
   input  logic [11:0]        desc_length,
   input  logic [3:0]         desc_pn,
   input  logic [40:0]        desc_recip_mean,
@@ -37,6 +38,7 @@
   // epsilon. The mean is summed at cycles 8 and 9 and shifted at cycle 10,
   // late enough that the offset holds until the row leaves at cycle 24.
 
+  logic [42:0]        s1_in;
   logic [42:0]        s1_q;
   logic [42:0]        s2_q;
   logic [15:0]        max_q;
@@ -114,6 +116,11 @@
     return 24'((word << (~index)) >> 104);
   endfunction
 
+  // Take S1 as zero in RMS normalization
+  // The gate is keyed on the reduction's bit, which is valid at cycle 0, because mode_q loads only at cycle 0 and
+  // would still hold the previous row's setting when the first product of S1 is formed.
+  assign s1_in = red_rms ? 43'd0 : red_s1;
+
   // Capture the row and its descriptor
   sfu_clock_gate u_capture_gate (
     .clk(clk),
@@ -123,7 +130,7 @@
   );
 
   always_ff @(posedge capture_clk) begin
-    s1_q <= red_s1;
+    s1_q <= s1_in;
     s2_q <= red_s2;
     max_q <= red_max;
     nan_q <= red_nan;
@@ -143,8 +150,8 @@
     operand_a = {s1_q[42], s1_q};
     operand_b = {2'b00, recip_n};
     if (step[0]) begin
-      operand_a = {red_s1[42], red_s1};
-      operand_b = {{10{red_s1[42]}}, red_s1[42:26]};
+      operand_a = {s1_in[42], s1_in};
+      operand_b = {{10{s1_in[42]}}, s1_in[42:26]};
     end
     if (step[1]) begin
       operand_a = {1'b0, s2_q};
--- a/rtl/top/sfu_reduction.sv
+++ b/rtl/top/sfu_reduction.sv
@@ -7,6 +7,7 @@
   input  logic             scan_en,
   input  logic             part_valid,
   input  logic             mode,
+  input  logic             rms,
   input  logic [7:0][15:0] part_max,
   input  logic [7:0][39:0] part_s1,
   input  logic [7:0][39:0] part_s2,
@@ -14,6 +15,7 @@
   input  logic [7:0]       part_empty,
   output logic             red_valid,
   output logic             red_mode,
+  output logic             red_rms,
   output logic [15:0]      red_max,
   output logic [42:0]      red_s1,
   output logic [42:0]      red_s2,
@@ -33,6 +35,7 @@
   logic        level4_q;
   logic        valid_q;
   logic        mode_q;
+  logic        rms_q;
 
   logic [15:0] root_max_q;
   logic [42:0] root_s1_q;
@@ -117,6 +120,7 @@
   always_ff @(posedge clk) begin
     if (advance && part_valid) begin
       mode_q <= mode;
+      rms_q <= rms;
     end
   end
 
@@ -342,6 +346,7 @@
   // Drive the result
   assign red_valid = valid_q;
   assign red_mode = mode_q;
+  assign red_rms = rms_q;
   assign red_max = root_max_q;
   assign red_s1 = root_s1_q;
   assign red_s2 = root_s2_q;
--- a/rtl/top/sfu_regfile.sv
+++ b/rtl/top/sfu_regfile.sv
@@ -18,6 +18,7 @@
   output logic        settings_req,
   input  logic        settings_ack,
   output logic        settings_mode,
+  output logic        settings_rms,
   output logic [11:0] settings_length,
   output logic [3:0]  settings_pn,
   output logic [40:0] settings_recip_mean,
@@ -84,6 +85,7 @@
   logic        settings_write;
   logic        coef_write;
   logic [31:0] read_value;
+  logic        mode_rms;
 
   logic        settings_write_now;
   logic        settings_send;
@@ -152,7 +154,7 @@
     read_value = 32'd0;
     case (word)
       WORD_ID: read_value = ID_VALUE;
-      WORD_MODE: read_value = {31'd0, settings_mode};
+      WORD_MODE: read_value = {30'd0, mode_rms, settings_mode};
       WORD_LENGTH: read_value = {20'd0, settings_length};
       WORD_EPSILON: read_value = settings_epsilon;
       WORD_RECIP_N: read_value = {7'd0, settings_recip_mean[40:16]};
@@ -270,11 +272,15 @@
   always_ff @(posedge clk_cfg) begin
     if (clear_data) begin
       settings_mode <= 1'b0;
+      mode_rms <= 1'b0;
       settings_length <= 12'd2048;
       settings_epsilon <= EPSILON_RESET;
     end else if (settings_write_now && !reset) begin
       case (word)
-        WORD_MODE: settings_mode <= cfg_wdata[0];
+        WORD_MODE: begin
+          settings_mode <= cfg_wdata[0];
+          mode_rms <= cfg_wdata[1];
+        end
         WORD_LENGTH: settings_length <= cfg_wdata[11:0];
         WORD_EPSILON: settings_epsilon <= cfg_wdata;
         default: ;
@@ -282,6 +288,9 @@
     end
   end
 
+  // Send RMS normalization only with layer normalization, because the S1 path carries the exponential sum in softmax
+  assign settings_rms = mode_rms & settings_mode;
+
   sfu_recip_divider u_recip_divider (
     .clk_cfg(clk_cfg),
     .clear(clear_data),
--- a/rtl/top/sfu_scalar.sv
+++ b/rtl/top/sfu_scalar.sv
@@ -9,6 +9,7 @@
   input  logic               scan_en,
   input  logic               red_valid,
   input  logic               red_mode,
+  input  logic               red_rms,
   input  logic [15:0]        red_max,
   input  logic [42:0]        red_s1,
   input  logic [42:0]        red_s2,
@@ -85,6 +86,7 @@
     .red_s2(red_s2),
     .red_nan(red_nan),
     .red_mode(red_mode),
+    .red_rms(red_rms),
     .desc_length(desc_length),
     .desc_pn(desc_pn),
     .desc_recip_mean(desc_recip_mean),
--- a/rtl/top/sfu_settings.sv
+++ b/rtl/top/sfu_settings.sv
@@ -8,6 +8,7 @@
   input  logic        settings_req,
   output logic        settings_ack,
   input  logic        settings_mode,
+  input  logic        settings_rms,
   input  logic [11:0] settings_length,
   input  logic [3:0]  settings_pn,
   input  logic [40:0] settings_recip_mean,
@@ -19,13 +20,14 @@
 
   input  logic        desc_bank,
   output logic        desc_mode,
+  output logic        desc_rms,
   output logic [11:0] desc_length,
   output logic [3:0]  desc_pn,
   output logic [40:0] desc_recip_mean,
   output logic [31:0] desc_epsilon
 );
 
-  localparam int SETTINGS_BITS = 90;
+  localparam int SETTINGS_BITS = 91;
 
   logic                     req_sync;
   logic                     armed;
@@ -78,7 +80,7 @@
   end
 
   // Banks
-  assign incoming = {settings_mode, settings_length, settings_pn, settings_recip_mean, settings_epsilon};
+  assign incoming = {settings_rms, settings_mode, settings_length, settings_pn, settings_recip_mean, settings_epsilon};
 
   sfu_clock_gate u_bank0_gate (
     .clk(clk),
@@ -104,6 +106,6 @@
 
   // Descriptor of the bank the feeder asks for
   assign selected = desc_bank ? bank1 : bank0;
-  assign {desc_mode, desc_length, desc_pn, desc_recip_mean, desc_epsilon} = selected;
+  assign {desc_rms, desc_mode, desc_length, desc_pn, desc_recip_mean, desc_epsilon} = selected;
 
 endmodule
