# Deliberate test bug: the sampler sees a SYN_ONLY write 48 core cycles late, after its reg_ack.
--- a/rtl/ftu_regs.v
+++ b/rtl/ftu_regs.v
@@ -246,7 +246,10 @@
 
     assign age_en        = age_en_reg;
     assign sample_en     = sample_en_reg;
-    assign syn_only      = syn_only_reg;
+    reg [47:0] syn_only_late;
+    always @(posedge core_clk)
+        syn_only_late <= {syn_only_late[46:0], syn_only_reg};
+    assign syn_only      = syn_only_late[47];
     assign sample_shift  = sample_shift_reg;
     assign timeout       = timeout_reg;
     assign scan_interval = scan_interval_reg;
