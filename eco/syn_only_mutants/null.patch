# Deliberate test bug that changes nothing: a comment is reworded, so every run must still pass.
--- a/rtl/ftu_hash.v
+++ b/rtl/ftu_hash.v
@@ -163,7 +163,7 @@
     always @(posedge clk) begin
         // SYN_ONLY keeps a selected descriptor's sample only if its SYN
         // flag (tcp_flags bit 1, descriptor bit 369) is set; the LFSR has
-        // stepped for it all the same.
+        // stepped for it as for any other descriptor.
         h2_sample <= h1_sample & (~syn_only | h1_desc[369]);
         h2_desc   <= h1_desc;
         h2_index  <= index_sum;
