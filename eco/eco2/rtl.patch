--- a/rtl/top/sfu_regfile.sv
+++ b/rtl/top/sfu_regfile.sv
@@ -140,6 +140,8 @@
     write_refused = !address_valid;
     case (word)
       WORD_ID: write_refused = 1'b1;
+      // ECO 2: MODE bits 1:0 of 2 are reserved, so such a write is refused and writes nothing
+      WORD_MODE: write_refused = write_refused || (cfg_wdata[1:0] == 2'b10);
       WORD_LENGTH: write_refused = write_refused || !length_valid;
       WORD_EPSILON: write_refused = write_refused || !epsilon_valid;
       WORD_RECIP_N: write_refused = 1'b1;
