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
@@ -132,6 +134,7 @@
   logic [7:0]          part_nan;
   logic [7:0]          part_empty;
   logic                reduce_mode;
+  logic                reduce_rms;
   logic [11:0]         reduce_length;
   logic [3:0]          reduce_pn;
   logic [40:0]         reduce_recip_mean;
@@ -236,6 +239,7 @@
     .settings_req(settings_req),
     .settings_ack(settings_ack),
     .settings_mode(settings_mode),
+    .settings_rms(settings_rms),
     .settings_length(settings_length),
     .settings_pn(settings_pn),
     .settings_recip_mean(settings_recip_mean),
@@ -263,6 +267,7 @@
     .settings_req(settings_req),
     .settings_ack(settings_ack),
     .settings_mode(settings_mode),
+    .settings_rms(settings_rms),
     .settings_length(settings_length),
     .settings_pn(settings_pn),
     .settings_recip_mean(settings_recip_mean),
@@ -272,6 +277,7 @@
     .credits_enable(credits_enable),
     .desc_bank(desc_bank),
     .desc_mode(desc_mode),
+    .desc_rms(desc_rms),
     .desc_length(desc_length),
     .desc_pn(desc_pn),
     .desc_recip_mean(desc_recip_mean),
@@ -314,6 +320,7 @@
     .pop(pop),
     .desc_bank(desc_bank),
     .desc_mode(desc_mode),
+    .desc_rms(desc_rms),
     .desc_length(desc_length),
     .desc_pn(desc_pn),
     .desc_recip_mean(desc_recip_mean),
@@ -344,6 +351,7 @@
     .p1_mode(p1_mode),
     .p1_x(p1_x),
     .reduce_mode(reduce_mode),
+    .reduce_rms(reduce_rms),
     .reduce_length(reduce_length),
     .reduce_pn(reduce_pn),
     .reduce_recip_mean(reduce_recip_mean),
@@ -731,6 +739,7 @@
     .scan_en(scan_en),
     .part_valid(&part_valid),
     .mode(reduce_mode),
+    .rms(reduce_rms),
     .part_max(part_max),
     .part_s1(part_s1),
     .part_s2(part_s2),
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
@@ -33,6 +34,7 @@
   logic        level4_q;
   logic        valid_q;
   logic        mode_q;
+  logic        rms_q;
 
   logic [15:0] root_max_q;
   logic [42:0] root_s1_q;
@@ -117,6 +119,7 @@
   always_ff @(posedge clk) begin
     if (advance && part_valid) begin
       mode_q <= mode;
+      rms_q <= rms;
     end
   end
 
@@ -268,10 +271,13 @@
   );
 
   // Hold tile 0, then the pair (0,1), the four (0 to 3) and the root
+  // In RMS normalization the root's S1 is taken as zero, so that the moments unit forms the row offset and the
+  // variance with S1 of zero. The gate is keyed on the row's own registered bit, loaded with the mode bit when the
+  // tiles' results are captured, and acts only at the root's last step, where the units no longer read S1.
   always_ff @(posedge root_clk) begin
     if (level1_q | level3_q | level4_q) begin
       root_max_q <= first_max;
-      root_s1_q <= first_s1;
+      root_s1_q <= (level4_q && rms_q) ? 43'd0 : first_s1;
       root_s2_q <= first_s2;
       root_nan_q <= first_nan;
       root_empty_q <= first_empty;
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
