# Deliberate test bug: the sampler sees SYN_ONLY stuck at 1 whatever is written.
--- a/rtl/ftu_regs.v
+++ b/rtl/ftu_regs.v
@@ -246,7 +246,7 @@
 
     assign age_en        = age_en_reg;
     assign sample_en     = sample_en_reg;
-    assign syn_only      = syn_only_reg;
+    assign syn_only      = 1'b1;
     assign sample_shift  = sample_shift_reg;
     assign timeout       = timeout_reg;
     assign scan_interval = scan_interval_reg;
