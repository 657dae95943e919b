# Deliberate test bug: SYN_ONLY keeps the samples without SYN instead of those with it.
--- a/rtl/ftu_hash.v
+++ b/rtl/ftu_hash.v
@@ -164,7 +164,7 @@
         // SYN_ONLY keeps a selected descriptor's sample only if its SYN
         // flag (tcp_flags bit 1, descriptor bit 369) is set; the LFSR has
         // stepped for it all the same.
-        h2_sample <= h1_sample & (~syn_only | h1_desc[369]);
+        h2_sample <= h1_sample & (~syn_only | ~h1_desc[369]);
         h2_desc   <= h1_desc;
         h2_index  <= index_sum;
         h2_sig    <= sig_sum;
