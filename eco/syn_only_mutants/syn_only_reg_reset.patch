# Deliberate test bug: the register port's reset clears SYN_ONLY, which it must keep.
--- a/rtl/ftu_regs.v
+++ b/rtl/ftu_regs.v
@@ -183,6 +183,8 @@
             flush_start_reg   <= 1'b0;
         end
         else begin
+            if (xreg_core_rst)
+                syn_only_reg  <= 1'b0;
             if (write & (held_word == WORD_CONTROL)) begin
                 age_en_reg    <= held_wdata[0];
                 sample_en_reg <= held_wdata[1];
