# Deliberate test bug: a core reset leaves SYN_ONLY as it was.
--- a/rtl/ftu_regs.v
+++ b/rtl/ftu_regs.v
@@ -176,7 +176,6 @@
         if (core_rst) begin
             age_en_reg        <= 1'b0;
             sample_en_reg     <= 1'b0;
-            syn_only_reg      <= 1'b0;
             sample_shift_reg  <= 5'd0;
             timeout_reg       <= 15'd0;
             scan_interval_reg <= SCAN_INTERVAL_INIT;
