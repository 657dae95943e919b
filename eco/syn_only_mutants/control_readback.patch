# Deliberate test bug: CONTROL reads bit 2 (SYN_ONLY) as 0.
--- a/rtl/ftu_regs.v
+++ b/rtl/ftu_regs.v
@@ -225,7 +225,7 @@
     always @(*) begin
         case (held_word)
             WORD_ID:            read_data = ID_VALUE;
-            WORD_CONTROL:       read_data = {29'd0, syn_only_reg, sample_en_reg, age_en_reg};
+            WORD_CONTROL:       read_data = {29'd0, 1'b0, sample_en_reg, age_en_reg};
             WORD_SAMPLE:        read_data = {27'd0, sample_shift_reg};
             WORD_TIMEOUT:       read_data = {17'd0, timeout_reg};
             WORD_SCAN_INTERVAL: read_data = {16'd0, scan_interval_reg};
