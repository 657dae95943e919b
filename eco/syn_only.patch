# ----------------------------------------------------------------------------
# syn_only.patch  Release 1.5 RTL, model and bench: CONTROL.SYN_ONLY
# ----------------------------------------------------------------------------

diff -ruN a/model/ftu_model.sv b/model/ftu_model.sv
--- a/model/ftu_model.sv
+++ b/model/ftu_model.sv
@@ -34,12 +34,16 @@
   // register fields
   localparam int          CONTROL_AGE_EN    = 0;
   localparam int          CONTROL_SAMPLE_EN = 1;
+  localparam int          CONTROL_SYN_ONLY  = 2;
   localparam int          STATUS_READY      = 0;
   localparam int          STATUS_FLUSH_BUSY = 1;
   localparam int          STATUS_IDLE       = 2;
   localparam int          STATUS_CLOCK      = 3;
   localparam logic [31:0] SCAN_RESET        = 32'h0000_0100;
 
+  // tcp_flags bit of SYN, descriptor bit 369
+  localparam int          FLAG_SYN          = 1;
+
   // record reasons
   localparam logic [1:0]  REASON_COLLISION  = 2'd0;
   localparam logic [1:0]  REASON_IDLE       = 2'd1;
@@ -208,6 +212,11 @@
     return enable && ((state & mask) == 32'd0);
   endfunction
 
+  // a selected descriptor is kept unless SYN_ONLY asks for SYN it lacks
+  function automatic bit syn_passes(input bit syn_only, input logic [7:0] flags);
+    return !syn_only || flags[FLAG_SYN];
+  endfunction
+
   // --------------------------------------------------------------------------
   // Bucket update and aging
   // --------------------------------------------------------------------------
@@ -434,6 +443,10 @@
     descriptor_t desc;
     bit          lost;
     bit          sampled;
+    bit          selected;
+    bit          either;
+    int          change;
+    logic [31:0] state;
   } accepted_t;
 
   // One received record
@@ -465,6 +478,7 @@
     int           index_flows[int];
     bit           gap_allowed[int];
     int           sample_queue[$];
+    int           sample_cursor;
     longint       samples_received;
     longint       samples_skipped;
     longint       records_received;
@@ -475,9 +489,21 @@
     logic [31:0]  lfsr;
     bit           sample_en;
     logic [4:0]   sample_shift;
+    bit           syn_only;
     logic [15:0]  now;
     bit           flush_seen;
 
+    // sampling write in progress, from its first uncertain descriptor
+    bit           changing;
+    bit           change_value;
+    bit           change_enable;
+    logic [4:0]   change_shift;
+    int           changes;
+    bit           change_to[$];
+    bit           change_enable_to[$];
+    logic [4:0]   change_shift_to[$];
+    bit           change_lost[$];
+
     string        errors[$];
 
     function new();
@@ -532,6 +558,7 @@
       index_flows.delete();
       gap_allowed.delete();
       sample_queue.delete();
+      sample_cursor    = 0;
       samples_received = 0;
       samples_skipped  = 0;
       records_received = 0;
@@ -540,8 +567,18 @@
       lfsr             = LFSR_RESET;
       sample_en        = 1'b0;
       sample_shift     = 5'd0;
+      syn_only         = 1'b0;
       now              = 16'd0;
       flush_seen       = 1'b0;
+      changing         = 1'b0;
+      change_value     = 1'b0;
+      change_enable    = 1'b0;
+      change_shift     = 5'd0;
+      changes          = 0;
+      change_to.delete();
+      change_enable_to.delete();
+      change_shift_to.delete();
+      change_lost.delete();
     endfunction
 
     function void error(input string text);
@@ -552,11 +589,17 @@
 
     function void accept(input int flow, input descriptor_t desc);
       accepted_t entry;
-      entry.flow    = flow;
-      entry.desc    = desc;
-      entry.lost    = 1'b0;
-      entry.sampled = sample_hit(lfsr, sample_en, sample_shift);
-      lfsr          = lfsr_next(lfsr);
+      entry.flow     = flow;
+      entry.desc     = desc;
+      entry.lost     = 1'b0;
+      entry.selected = sample_hit(lfsr, sample_en, sample_shift);
+      entry.sampled  = entry.selected && syn_passes(syn_only, desc.flags);
+      entry.either   = 1'b0;
+      entry.change   = -1;
+      entry.state    = lfsr;
+      if (changing)
+        entry = either_of(entry);
+      lfsr           = lfsr_next(lfsr);
       processed++;
       now           = desc.timestamp[31:16];
       if (!accepted_packets.exists(flow)) begin
@@ -573,7 +616,7 @@
       accepted_packets[flow] += 1;
       accepted_bytes[flow]   += longint'(desc.length);
       accepted_flags[flow]   |= desc.flags;
-      if (entry.sampled)
+      if (entry.sampled || entry.either)
         sample_queue.push_back(accepted.size());
       accepted.push_back(entry);
     endfunction
@@ -611,6 +654,80 @@
       sample_shift = shift;
     endfunction
 
+    function void set_syn_only(input bit value);
+      syn_only = value;
+    endfunction
+
+    // a descriptor's sample under the given SAMPLE_EN, SHIFT and SYN_ONLY
+    function bit rule_samples(input accepted_t entry, input bit enable, input logic [4:0] shift,
+                              input bit syn);
+      return sample_hit(entry.state, enable, shift) && syn_passes(syn, entry.desc.flags);
+    endfunction
+
+    // A descriptor that the old and the new sampling fields would treat
+    // differently may be sampled or not. It waits in the sample queue with
+    // `sampled` clear, which its sample sets if it arrives.
+    function accepted_t either_of(input accepted_t entry);
+      if (entry.lost ||
+          rule_samples(entry, sample_en, sample_shift, syn_only) ==
+          rule_samples(entry, change_enable, change_shift, change_value))
+        return entry;
+      entry.either  = 1'b1;
+      entry.sampled = 1'b0;
+      entry.change  = changes;
+      return entry;
+    endfunction
+
+    // A write of SYN_ONLY has started.
+    function void begin_syn_change(input bit value, input int first);
+      begin_change(sample_en, sample_shift, value, first);
+    endfunction
+
+    // A write of SAMPLE_EN, SHIFT or SYN_ONLY has started. Every descriptor
+    // from position `first` on may see either value until end_change. One
+    // already passed by an arrived sample is settled and stays as it was.
+    function void begin_change(input bit enable, input logic [4:0] shift, input bit syn,
+                               input int first);
+      changing      = 1'b1;
+      change_value  = syn;
+      change_enable = enable;
+      change_shift  = shift;
+      change_to.push_back(syn);
+      change_enable_to.push_back(enable);
+      change_shift_to.push_back(shift);
+      for (int i = (first > sample_cursor ? first : sample_cursor); i < accepted.size(); i++) begin
+        accepted_t entry;
+        if (accepted[i].either) begin
+          error($sformatf("sampling write %0d starts before descriptor %0d of the previous one is settled",
+                          changes, i));
+          continue;
+        end
+        entry = either_of(accepted[i]);
+        if (entry.either && !accepted[i].sampled)
+          sample_queue.push_back(i);
+        accepted[i] = entry;
+      end
+      sample_queue.sort();
+    endfunction
+
+    // The write's reg_ack: every later descriptor sees the new value.
+    function void end_syn_change();
+      end_change(1'b1);
+    endfunction
+
+    // The end of a write's window. A write lost to a register reset leaves
+    // the old values, and no descriptor of its window may have seen the new.
+    function void end_change(input bit kept);
+      changing = 1'b0;
+      if (kept) begin
+        syn_only     = change_value;
+        sample_en    = change_enable;
+        sample_shift = change_shift;
+      end
+      change_lost.push_back(!kept);
+      changes++;
+    endfunction
+
     function void allow_gaps(input int flow);
       gap_allowed[flow] = 1'b1;
     endfunction
@@ -694,7 +811,12 @@
                         s.key[319:288], s.timestamp, s.length, s.index, s.signature));
         return;
       end
-      samples_skipped += found;
+      for (int i = 0; i < found; i++)
+        if (!accepted[sample_queue[i]].either)
+          samples_skipped++;
+      if (accepted[sample_queue[found]].either)
+        accepted[sample_queue[found]].sampled = 1'b1;
+      sample_cursor = sample_queue[found] + 1;
       for (int i = 0; i <= found; i++)
         void'(sample_queue.pop_front());
     endfunction
@@ -708,6 +830,60 @@
       return count;
     endfunction
 
+    // descriptors of a sampling write whose sample did not arrive: not
+    // sampled, or sampled and dropped
+    function longint samples_uncertain();
+      longint count;
+      count = 0;
+      foreach (accepted[i])
+        if (accepted[i].either && !accepted[i].sampled && !accepted[i].lost)
+          count++;
+      return count;
+    endfunction
+
+    // Each sampling write takes effect from one descriptor on, so within a
+    // write's uncertain descriptors those that saw the new value follow all
+    // that saw the old one, and a lost write has none that saw the new.
+    // Only valid when none of them was dropped.
+    function int check_syn_changes(output int seen_old, output int seen_new);
+      int failures;
+      int last_old[int];
+      int first_new[int];
+      failures = 0;
+      seen_old = 0;
+      seen_new = 0;
+      foreach (accepted[i]) begin
+        int  c;
+        bit  saw_new;
+        if (!accepted[i].either || accepted[i].lost)
+          continue;
+        c       = accepted[i].change;
+        saw_new = accepted[i].sampled == rule_samples(accepted[i], change_enable_to[c],
+                                                      change_shift_to[c], change_to[c]);
+        if (saw_new) begin
+          seen_new++;
+          if (!first_new.exists(c))
+            first_new[c] = i;
+          if (c < change_lost.size() && change_lost[c] && first_new[c] == i) begin
+            error($sformatf("sampling write %0d was lost to a register reset, but descriptor %0d saw its new value",
+                            c, i));
+            failures++;
+          end
+        end
+        else begin
+          seen_old++;
+          last_old[c] = i;
+        end
+      end
+      foreach (last_old[c])
+        if (first_new.exists(c) && first_new[c] < last_old[c]) begin
+          error($sformatf("sampling write %0d (SAMPLE_EN %0d, SHIFT %0d, SYN_ONLY %0d): descriptor %0d saw the new value before descriptor %0d saw the old one",
+                          c, change_enable_to[c], change_shift_to[c], change_to[c], first_new[c], last_old[c]));
+          failures++;
+        end
+      return failures;
+    endfunction
+
     // per-flow check at the end of an epoch
 
     // Each record must cover the next run of its flow's descriptors exactly:
diff -ruN a/rtl/ftu.v b/rtl/ftu.v
--- a/rtl/ftu.v
+++ b/rtl/ftu.v
@@ -102,6 +102,7 @@
     // configuration and status
     wire                 age_en;
     wire                 sample_en;
+    wire                 syn_only;
     wire [4:0]           sample_shift;
     wire [14:0]          timeout;
     wire [15:0]          scan_interval;
@@ -163,6 +164,7 @@
         .in_valid     (ingress_valid),
         .in_desc      (ingress_desc),
         .sample_en    (sample_en),
+        .syn_only     (syn_only),
         .sample_shift (sample_shift),
         .h2_valid     (h2_valid),
         .h2_index     (h2_index),
@@ -297,6 +299,7 @@
         .xreg_core_rst  (xreg_core_rst),
         .age_en         (age_en),
         .sample_en      (sample_en),
+        .syn_only       (syn_only),
         .sample_shift   (sample_shift),
         .timeout        (timeout),
         .scan_interval  (scan_interval),
diff -ruN a/rtl/ftu_hash.v b/rtl/ftu_hash.v
--- a/rtl/ftu_hash.v
+++ b/rtl/ftu_hash.v
@@ -8,6 +8,7 @@
     input              in_valid,
     input      [379:0] in_desc,
     input              sample_en,
+    input              syn_only,
     input      [4:0]   sample_shift,
     output reg         h2_valid,
     output reg [11:0]  h2_index,
@@ -160,7 +161,10 @@
     end
 
     always @(posedge clk) begin
-        h2_sample <= h1_sample;
+        // SYN_ONLY keeps a selected descriptor's sample only if its SYN
+        // flag (tcp_flags bit 1, descriptor bit 369) is set; the LFSR has
+        // stepped for it all the same.
+        h2_sample <= h1_sample & (~syn_only | h1_desc[369]);
         h2_desc   <= h1_desc;
         h2_index  <= index_sum;
         h2_sig    <= sig_sum;
diff -ruN a/rtl/ftu_regs.v b/rtl/ftu_regs.v
--- a/rtl/ftu_regs.v
+++ b/rtl/ftu_regs.v
@@ -17,6 +17,7 @@
     input  wire        xreg_core_rst,
     output wire        age_en,
     output wire        sample_en,
+    output wire        syn_only,
     output wire [4:0]  sample_shift,
     output wire [14:0] timeout,
     output wire [15:0] scan_interval,
@@ -165,6 +166,7 @@
     // Configuration
     reg        age_en_reg;
     reg        sample_en_reg;
+    reg        syn_only_reg;
     reg [4:0]  sample_shift_reg;
     reg [14:0] timeout_reg;
     reg [15:0] scan_interval_reg;
@@ -174,6 +176,7 @@
         if (core_rst) begin
             age_en_reg        <= 1'b0;
             sample_en_reg     <= 1'b0;
+            syn_only_reg      <= 1'b0;
             sample_shift_reg  <= 5'd0;
             timeout_reg       <= 15'd0;
             scan_interval_reg <= SCAN_INTERVAL_INIT;
@@ -183,6 +186,7 @@
             if (write & (held_word == WORD_CONTROL)) begin
                 age_en_reg    <= held_wdata[0];
                 sample_en_reg <= held_wdata[1];
+                syn_only_reg  <= held_wdata[2];
             end
             if (write & (held_word == WORD_SAMPLE))
                 sample_shift_reg <= held_wdata[4:0];
@@ -221,7 +225,7 @@
     always @(*) begin
         case (held_word)
             WORD_ID:            read_data = ID_VALUE;
-            WORD_CONTROL:       read_data = {30'd0, sample_en_reg, age_en_reg};
+            WORD_CONTROL:       read_data = {29'd0, syn_only_reg, sample_en_reg, age_en_reg};
             WORD_SAMPLE:        read_data = {27'd0, sample_shift_reg};
             WORD_TIMEOUT:       read_data = {17'd0, timeout_reg};
             WORD_SCAN_INTERVAL: read_data = {16'd0, scan_interval_reg};
@@ -242,6 +246,7 @@
 
     assign age_en        = age_en_reg;
     assign sample_en     = sample_en_reg;
+    assign syn_only      = syn_only_reg;
     assign sample_shift  = sample_shift_reg;
     assign timeout       = timeout_reg;
     assign scan_interval = scan_interval_reg;
diff -ruN a/tb/ftu_tb.sv b/tb/ftu_tb.sv
--- a/tb/ftu_tb.sv
+++ b/tb/ftu_tb.sv
@@ -19,6 +19,7 @@
   localparam int SAMPLE_PS    = 10;
   localparam int DRIVE_PS     = 60;
   localparam int SCAN_HALF_PS = 5000;
+  localparam int FIFO_BEATS   = 8;
 
   // --------------------------------------------------------------------------
   // Design under test
@@ -135,6 +136,7 @@
   int            gen_len_lo;
   int            gen_len_hi;
   int            flag_per_mille;
+  int            syn_percent;
   logic [31:0]   chip_time;
   int            ts_step;
   bit            beat_held;
@@ -145,9 +147,11 @@
   bit            src_random_slots;
   bit            src_junk;
   longint        accepted_total;
+  int            beat_first[$];
 
   // throughput window
   longint        measure_from;
+  longint        measure_size;
   bit            measure_open;
   bit            measure_done;
   longint        measure_count0;
@@ -540,7 +544,12 @@
     desc.timestamp = chip_time;
     chip_time      = chip_time + 32'(ts_step);
     desc.length    = 16'(rnd.range(gen_len_lo, gen_len_hi));
-    desc.flags     = (rnd.range(0, 999) < flag_per_mille) ? 8'(1 << rnd.range(0, 7)) : 8'd0;
+    if (syn_percent >= 0) begin
+      desc.flags           = 8'(rnd.next32());
+      desc.flags[FLAG_SYN] = rnd.chance(syn_percent);
+    end
+    else
+      desc.flags = (rnd.range(0, 999) < flag_per_mille) ? 8'(1 << rnd.range(0, 7)) : 8'd0;
     desc.port      = 4'(rnd.range(0, 15));
     return desc;
   endfunction
@@ -611,6 +620,11 @@
         fail("desc_ready high while the logic behind it is in reset");
     end
     if (beat_held && desc_valid === 1'b1 && desc_ready === 1'b1) begin
+      if (beat_present[0] || beat_present[1]) begin
+        beat_first.push_back(ledger.accepted.size());
+        if (beat_first.size() > 2 * FIFO_BEATS)
+          void'(beat_first.pop_front());
+      end
       for (int s = 0; s < 2; s++)
         if (beat_present[s]) begin
           ledger.accept(beat_flow[s], beat_desc[s]);
@@ -622,7 +636,7 @@
         measure_count0  = accepted_total;
         measure_cycles0 = core_cycles;
       end
-      else if (measure_open && accepted_total >= measure_count0 + longint'(window)) begin
+      else if (measure_open && accepted_total >= measure_count0 + measure_size) begin
         measure_open   = 1'b0;
         measure_done   = 1'b1;
         measure_count  = accepted_total - measure_count0;
@@ -987,6 +1001,65 @@
     reg_write(ADDR_CONTROL, cfg_control);
   endtask
 
+  task automatic set_syn_only(input bit value);
+    cfg_control = value ? (cfg_control | 32'h4) : (cfg_control & ~32'h4);
+    reg_write(ADDR_CONTROL, cfg_control);
+    ledger.set_syn_only(value);
+  endtask
+
+  // SYN_ONLY written while descriptors flow
+  task automatic write_syn_only_live(input bit value, input string what);
+    write_sampling_live(ADDR_CONTROL, value ? (cfg_control | 32'h4) : (cfg_control & ~32'h4), what);
+  endtask
+
+  // the first descriptor that may see a write whose reg_req rises now
+  function automatic int window_first();
+    return (beat_first.size() >= FIFO_BEATS) ? beat_first[beat_first.size() - FIFO_BEATS] : 0;
+  endfunction
+
+  // the sampling fields in the ledger after a write of CONTROL or SAMPLE
+  function automatic void begin_sampling_change(input logic [7:0] addr, input logic [31:0] data);
+    logic [31:0] control;
+    logic [31:0] sample;
+    control = (addr == ADDR_CONTROL) ? data : cfg_control;
+    sample  = (addr == ADDR_SAMPLE) ? data : cfg_sample;
+    ledger.begin_change(control[CONTROL_SAMPLE_EN], sample[4:0], control[CONTROL_SYN_ONLY],
+                        window_first());
+  endfunction
+
+  // CONTROL or SAMPLE written while descriptors flow. A beat with
+  // FIFO_BEATS non-empty beats accepted after it before reg_req rose has
+  // left the ingress FIFO, which holds that many, so its descriptors see
+  // the old values. Every descriptor accepted after reg_ack sees the new
+  // ones, and those between may see either. One write changes one field.
+  task automatic write_sampling_live(input logic [7:0] addr, input logic [31:0] data,
+                                     input string what);
+    logic [31:0] rdata;
+    bit          done;
+    int          cycles;
+    fork
+      reg_access(1'b1, addr, data, 1'b0, rdata, done);
+      begin
+        wait (reg_req === 1'b1);
+        begin_sampling_change(addr, data);
+        cycles = 0;
+        do begin
+          @(reg_sample);
+          cycles++;
+        end while (reg_ack !== 1'b1 && cycles <= REG_LIMIT);
+        ledger.end_change(1'b1);
+      end
+    join
+    if (addr == ADDR_CONTROL)
+      cfg_control = data;
+    else
+      cfg_sample = data;
+    take_ledger_errors();
+    if (!done)
+      fail($sformatf("%s: write of register %02h not acknowledged", what, addr));
+    expect_reg(addr, data, what);
+  endtask
+
   function automatic void reset_configuration();
     cfg_control  = '0;
     cfg_sample   = '0;
@@ -1025,6 +1098,33 @@
       fail("FLUSH.BUSY not seen after START");
   endtask
 
+  // After sampling writes in traffic a descriptor of a write's window whose
+  // sample never arrived was either not sampled or dropped, so SAMPLE_DROP
+  // may exceed the sure drops by at most their number. Where it does not,
+  // each write must have taken effect from one descriptor on.
+  task automatic check_uncertain_drops();
+    logic [31:0] value;
+    longint      sure;
+    longint      open;
+    int          seen_old;
+    int          seen_new;
+    sure = ledger.samples_predicted() - ledger.samples_received;
+    open = ledger.samples_uncertain();
+    reg_read(ADDR_SAMPLE_DROP, value);
+    if (longint'(value) < sure || longint'(value) > sure + open)
+      fail($sformatf("SAMPLE_DROP %0d against %0d sure drops and %0d descriptors of sampling writes without a sample",
+                     value, sure, open));
+    if (longint'(value) == sure) begin
+      void'(ledger.check_syn_changes(seen_old, seen_new));
+      take_ledger_errors();
+      note($sformatf("sampling writes: %0d descriptors in their windows saw the old value, %0d the new",
+                     seen_old, seen_new));
+    end
+    else
+      note($sformatf("sampling writes: %0d samples of their windows dropped, order within them unchecked",
+                     longint'(value) - sure));
+  endtask
+
   // Stops the source, flushes every bucket and checks that each flow's
   // records add up to what was accepted, and that the counters agree.
   task automatic final_check(input bit exact_records);
@@ -1043,8 +1143,11 @@
       fail($sformatf("more records received (%0d) than RECORD_COUNT (%0d)", ledger.records_received, value));
     records_lost = lost;
     expect_reg(ADDR_SAMPLE_COUNT, 32'(ledger.samples_received), "SAMPLE_COUNT");
-    expect_reg(ADDR_SAMPLE_DROP, 32'(ledger.samples_predicted() - ledger.samples_received),
-               "SAMPLE_DROP against the predicted samples");
+    if (ledger.samples_uncertain() == 0)
+      expect_reg(ADDR_SAMPLE_DROP, 32'(ledger.samples_predicted() - ledger.samples_received),
+                 "SAMPLE_DROP against the predicted samples");
+    else
+      check_uncertain_drops();
     void'(ledger.check_flows(1'b1, 1'b0));
     take_ledger_errors();
     note($sformatf("final check: %0d descriptors, %0d records (%0d lost to a reset), %0d samples, %0d dropped",
@@ -1061,6 +1164,7 @@
     take_ledger_errors();
     ledger.new_epoch();
     reset_configuration();
+    beat_first.delete();
     epochs++;
   endfunction
 
@@ -1225,6 +1329,7 @@
     gen_len_lo        = 64;
     gen_len_hi        = 1518;
     flag_per_mille    = 50;
+    syn_percent       = -1;
     chip_time         = 32'h0123_0000;
     ts_step           = 1;
     beat_held         = 1'b0;
@@ -1232,7 +1337,9 @@
     src_random_slots  = 1'b0;
     src_junk          = 1'b0;
     accepted_total    = 0;
+    beat_first.delete();
     measure_from      = 0;
+    measure_size      = 0;
     measure_open      = 1'b0;
     measure_done      = 1'b0;
     measure_count0    = 0;
@@ -1355,6 +1462,7 @@
     join_none
     wait_ready();
     expect_reg(ADDR_ID, ID_VALUE, "ID");
+    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after power-up");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1486,6 +1594,7 @@
     ts_step        = 16411;
     flag_per_mille = hot ? 2 : 50;
     measure_from   = accepted_total + 600;
+    measure_size   = window;
     start_traffic(flows, window + 1400);
     wait_source_empty();
     if (!measure_done) begin
@@ -1515,6 +1624,122 @@
       start_traffic(flows, 3000);
     end
     final_check(1'b1);
+
+    if (hot) begin
+      flows = {group[0]};
+      test_syn_workload(flows, slow ? 1 : 0);
+    end
+    else
+      test_syn_workload(flows, slow ? 0 : 1);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // SYN_ONLY
+
+  localparam int SYN_OPEN     = 1000;
+  localparam int SYN_WINDOW   = 10000;
+  localparam int SYN_PERCENT  = 40;
+  localparam int SYN_SELECTED = 500;
+  localparam int SYN_SHIFT    = 2;
+  localparam int SYN_WRITES   = 8;
+
+  // selected descriptors with and without SYN from position `first` on
+  function automatic void count_selected(input int first, output int with_syn, output int without_syn);
+    with_syn    = 0;
+    without_syn = 0;
+    for (int i = first; i < ledger.accepted.size(); i++)
+      if (ledger.accepted[i].selected) begin
+        if (ledger.accepted[i].desc.flags[FLAG_SYN])
+          with_syn++;
+        else
+          without_syn++;
+      end
+  endfunction
+
+  // SYN_ONLY toggled `count` times while the source runs on, at random
+  // gaps long enough for each write's samples to settle before the next
+  task automatic syn_writes_in_traffic(input int flows[$], input int count, input string what);
+    start_traffic(flows, 1000000);
+    for (int i = 0; i < count; i++) begin
+      wait_io(rnd.range(150, 400));
+      write_syn_only_live(~cfg_control[CONTROL_SYN_ONLY],
+                          $sformatf("%s, write %0d", what, i + 1));
+    end
+    gen_left = 0;
+    wait_source_empty();
+  endtask
+
+  localparam logic [4:0] SAMPLING_SHIFTS[4] = '{1, 3, 2, 1};
+
+  // SHIFT and SAMPLE_EN written in turn while the source runs on, SYN_ONLY
+  // as it is: SHIFT changes with sampling on and with it off, and SAMPLE_EN
+  // goes off and on at several values of SHIFT
+  task automatic sampling_writes_in_traffic(input int flows[$], input string what);
+    start_traffic(flows, 1000000);
+    foreach (SAMPLING_SHIFTS[i]) begin
+      wait_io(rnd.range(150, 400));
+      write_sampling_live(ADDR_SAMPLE, 32'(SAMPLING_SHIFTS[i]),
+                          $sformatf("%s, SHIFT %0d", what, SAMPLING_SHIFTS[i]));
+      wait_io(rnd.range(150, 400));
+      write_sampling_live(ADDR_CONTROL, cfg_control ^ 32'h2,
+                          $sformatf("%s, SAMPLE_EN %0d", what, !cfg_control[CONTROL_SAMPLE_EN]));
+    end
+    gen_left = 0;
+    wait_source_empty();
+  endtask
+
+  // The run's traffic again with SYN_ONLY set, SYN in SYN_PERCENT of the
+  // descriptors and the other flag bits random, so that a filter on
+  // another bit keeps other samples. The throughput window opens SYN_OPEN
+  // descriptors into the phase and holds SYN_WINDOW of them. SYN_ONLY is
+  // then written back and forth while the traffic flows.
+  task automatic test_syn_workload(input int flows[$], input int shift);
+    int     first;
+    int     with_syn;
+    int     without_syn;
+    longint figure;
+    real    rate;
+    set_sampling(1'b1, shift);
+    set_syn_only(1'b1);
+    expect_reg(ADDR_CONTROL, 32'h6, "CONTROL with SAMPLE_EN and SYN_ONLY");
+    syn_percent  = SYN_PERCENT;
+    first        = ledger.accepted.size();
+    measure_open = 1'b0;
+    measure_done = 1'b0;
+    measure_from = accepted_total + SYN_OPEN;
+    measure_size = SYN_WINDOW;
+    start_traffic(flows, SYN_OPEN + SYN_WINDOW + 400);
+    wait_source_empty();
+    if (!measure_done)
+      fail("SYN_ONLY throughput window never closed");
+    else begin
+      rate   = 1000.0 * real'(measure_count) / real'(measure_cycles);
+      figure = longint'($rtoi(rate + 0.5));
+      note($sformatf("SYN_ONLY window: %0d descriptors in %0d core cycles (%.2f per 1000)",
+                     measure_count, measure_cycles, rate));
+      $display("FIGURE syn_only_desc_per_kcycle %0d", figure);
+      if (figure < 1000)
+        fail($sformatf("throughput with SYN_ONLY %0d descriptors per 1000 core cycles, below 1000", figure));
+    end
+    count_selected(first, with_syn, without_syn);
+    note($sformatf("SYN_ONLY at SAMPLE.SHIFT %0d: %0d selected with SYN, %0d without",
+                   shift, with_syn, without_syn));
+    if (with_syn < SYN_SELECTED || without_syn < SYN_SELECTED)
+      fail($sformatf("SYN_ONLY phase selected %0d descriptors with SYN and %0d without, fewer than %0d",
+                     with_syn, without_syn, SYN_SELECTED));
+    final_check(1'b1);
+
+    set_sampling(1'b1, SYN_SHIFT);
+    syn_writes_in_traffic(flows, SYN_WRITES, "SYN_ONLY written in traffic");
+    final_check(1'b1);
+
+    // SAMPLE_EN and SHIFT written in traffic with SYN_ONLY set
+    if (!cfg_control[CONTROL_SYN_ONLY])
+      set_syn_only(1'b1);
+    sampling_writes_in_traffic(flows, "sampling written in traffic with SYN_ONLY");
+    final_check(1'b1);
+    set_syn_only(1'b0);
+    syn_percent = -1;
   endtask
 
   // Flows forced onto one bucket: a directed eviction first, then groups of
@@ -2134,6 +2359,8 @@
     final_check(1'b1);
   endtask
 
+  localparam logic [31:0] CONTROL_ORDER[9] = '{0, 1, 3, 2, 6, 7, 5, 4, 0};
+
   // register map, then random gaps and slot patterns on the descriptor bus
   // and random exp_ready, with samples dropped
   task automatic test_backpressure();
@@ -2159,8 +2386,11 @@
     expect_reg(ADDR_TIMEOUT, 32'h7FFF, "TIMEOUT width");
     reg_write(ADDR_SCAN, 32'hFFFF_FFFF);
     expect_reg(ADDR_SCAN, 32'hFFFF, "SCAN_INTERVAL width");
-    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFF8);
     expect_reg(ADDR_CONTROL, 32'h0, "CONTROL unwritable bits");
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    expect_reg(ADDR_CONTROL, 32'h4, "CONTROL unwritable bits with SYN_ONLY");
+    reg_write(ADDR_CONTROL, 32'h0);
     for (int a = 32'h1C; a < 32'h100; a += 4) begin
       if (a == 32'h20)
         a = 32'h30;
@@ -2175,6 +2405,13 @@
     reg_write(ADDR_SCAN, SCAN_RESET);
     reg_write(ADDR_SAMPLE, 32'h0);
 
+    // CONTROL fields in Gray order, so each write changes one of them, with
+    // random bits above them
+    foreach (CONTROL_ORDER[i]) begin
+      reg_write(ADDR_CONTROL, (rnd.next32() & 32'hFFFF_FFF8) | CONTROL_ORDER[i]);
+      expect_reg(ADDR_CONTROL, CONTROL_ORDER[i], "CONTROL fields");
+    end
+
     // traffic
     build_pool(400);
     pick_flows(400, flows);
@@ -2200,6 +2437,29 @@
     final_check(1'b1);
     if (ledger.samples_predicted() == ledger.samples_received)
       fail("no sample was dropped: the drop path went untested");
+
+    // SYN_ONLY with samples dropped, then written in traffic with the gaps
+    // and slot patterns
+    begin
+      longint drops_before;
+      drops_before = ledger.samples_predicted() - ledger.samples_received;
+      set_sampling(1'b1, 0);
+      set_syn_only(1'b1);
+      syn_percent       = 50;
+      exp_ready_percent = 10;
+      start_traffic(flows, 1500);
+      wait_source_empty();
+      exp_ready_percent = 60;
+      final_check(1'b1);
+      if (ledger.samples_predicted() - ledger.samples_received == drops_before)
+        fail("no sample was dropped with SYN_ONLY set");
+      set_sampling(1'b1, SYN_SHIFT);
+      exp_ready_percent = 100;
+      syn_writes_in_traffic(flows, SYN_WRITES, "SYN_ONLY written with gaps in the traffic");
+      final_check(1'b1);
+      set_syn_only(1'b0);
+      syn_percent = -1;
+    end
   endtask
 
   // Each reset alone in mid-traffic, with an access in the first cycle after
@@ -2242,8 +2502,10 @@
     final_check(1'b1);
 
     // io reset with the egress FIFO full of records, more held in the core
-    // and the ingress FIFO full
+    // and the ingress FIFO full; SYN_ONLY is set with sampling off, so only
+    // its read-back changes
     set_sampling(1'b0, 0);
+    set_syn_only(1'b1);
     for (int i = 0; i < 40; i++) begin
       claim_colliding(2, pair);
       victims.push_back(pair[0]);
@@ -2284,6 +2546,7 @@
     end
 
     // core reset with traffic, records and samples in flight
+    set_syn_only(1'b0);
     pick_flows(5000, flows);
     set_sampling(1'b1, 2);
     set_aging(1'b0, 0, 32'h40);
@@ -2316,6 +2579,14 @@
     exp_ready_percent = 80;
     start_traffic(flows, 1500);
     final_check(1'b1);
+
+    // SYN_ONLY kept over a register reset, cleared by a core reset
+    set_syn_only(1'b1);
+    reset_pulse(1'b0, 1'b0, 1'b1, 0, 0, 40000);
+    expect_reg(ADDR_CONTROL, cfg_control, "CONTROL with SYN_ONLY kept over a register reset");
+    reset_pulse(1'b1, 1'b0, 1'b0, 40000, 0, 0);
+    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL with SYN_ONLY after a core reset");
+    wait_ready();
   endtask
 
   // ---------------------------------------------------------------------
@@ -2325,6 +2596,54 @@
   localparam int IO_MIN_PS   = 4000;
   localparam int REG_MIN_PS  = 20000;
 
+  // A CONTROL write in traffic with a register reset of the minimum length
+  // asserted `cycles` clk_reg edges and `offset_ps` after its reg_req rose,
+  // while the request is still up. The write is lost or done, so CONTROL read in the
+  // first cycle after the reset holds the old or the new value, and the
+  // descriptors follow the value read back. Returns 0 when the write was
+  // acknowledged before that cycle, and no reset was asserted.
+  task automatic write_control_reset(input logic [31:0] data, input int cycles, input int offset_ps,
+                                     input string what, output bit reset_done);
+    logic [31:0] rdata;
+    logic [31:0] value;
+    bit          done;
+    bit          read_done;
+    bit          kept;
+    string       outcome;
+    reset_done = 1'b0;
+    fork
+      reg_access(1'b1, ADDR_CONTROL, data, 1'b0, rdata, done);
+      begin
+        wait (reg_req === 1'b1);
+        begin_sampling_change(ADDR_CONTROL, data);
+        repeat (cycles) @(posedge clk_reg);
+        #(offset_ps * 1ps);
+        if (reg_req === 1'b1) begin
+          reset_done = 1'b1;
+          reset_pulse(1'b0, 1'b0, 1'b1, 0, 0, REG_MIN_PS);
+        end
+      end
+    join
+    reg_access(1'b0, ADDR_CONTROL, '0, 1'b1, value, read_done);
+    kept = (value === data);
+    if (!read_done || (!kept && value !== cfg_control))
+      fail($sformatf("%s: CONTROL %08h, expected the old %08h or the new %08h",
+                     what, value, cfg_control, data));
+    if (done && !kept)
+      fail($sformatf("%s: acknowledged write lost, CONTROL %08h", what, value));
+    ledger.end_change(kept);
+    if (kept)
+      cfg_control = data;
+    take_ledger_errors();
+    if (!reset_done)
+      outcome = "acknowledged before the reset";
+    else if (kept)
+      outcome = "done before the reset";
+    else
+      outcome = "lost to the reset";
+    note($sformatf("%s: %s", what, outcome));
+  endtask
+
   // a lone beat of two fresh flows, waiting until it is accepted
   task automatic send_lone_beat();
     int     flows[$];
@@ -2372,8 +2691,81 @@
     gen_left = 0;
     final_check(1'b1);
 
-    // io reset at each cycle of a beat crossing to the core
+    // register reset at three points of each clk_reg cycle of a SYN_ONLY
+    // write in traffic, until the write is acknowledged first: before the
+    // port takes the request, after it but before the core serves it, and
+    // later
+    set_sampling(1'b1, SYN_SHIFT);
+    syn_percent = SYN_PERCENT;
+    start_traffic(flows, 100000);
+    for (int k = 0; k < 3 * 12; k++) begin
+      bit reset_done;
+      int offset_ps;
+      offset_ps = (k % 3 == 0) ? 300 : (k % 3 == 1) ? 1100 : 2600;
+      wait_io(rnd.range(150, 300));
+      write_control_reset(cfg_control ^ 32'h4, k / 3, offset_ps,
+                          $sformatf("register reset %0d clk_reg edges and %0d ps into a SYN_ONLY write",
+                                    k / 3, offset_ps),
+                          reset_done);
+      if (!reset_done)
+        break;
+      if (k == 3 * 12 - 1)
+        fail("SYN_ONLY write never acknowledged before a register reset");
+    end
+    gen_left = 0;
+    final_check(1'b1);
+
+    // register reset alone in traffic with SYN_ONLY set: CONTROL kept, and
+    // read in the first cycle after the reset
+    if (!cfg_control[CONTROL_SYN_ONLY])
+      set_syn_only(1'b1);
+    start_traffic(flows, 100000);
+    wait_io(300);
+    #(0.6ns);
+    reset_pulse(1'b0, 1'b0, 1'b1, 0, 0, REG_MIN_PS);
+    reg_access(1'b0, ADDR_CONTROL, '0, 1'b1, value, done);
+    if (!done || value !== cfg_control)
+      fail($sformatf("register reset in traffic with SYN_ONLY: CONTROL %08h in the first access after it, expected %08h",
+                     value, cfg_control));
+    expect_reg(ADDR_SAMPLE, cfg_sample, "SAMPLE kept over a register reset in traffic");
+    wait_io(300);
+    gen_left = 0;
+    final_check(1'b1);
+
+    // core reset alone in traffic with SYN_ONLY set: CONTROL reads 0 from
+    // an access started in the first cycle after the reset, no descriptor
+    // is sampled until sampling is written again, and then the rule
+    // without SYN_ONLY applies
+    start_traffic(flows, 100000);
+    wait_io(300);
+    #(0.4ns);
+    // The access waits for the release by time: with a process waiting on
+    // the pin's edge, the simulator missed the pin's asynchronous assertion
+    // in the core's reset synchronizer.
+    fork
+      reset_pulse(1'b1, 1'b0, 1'b0, CORE_MIN_PS, 0, 0);
+      begin
+        #(CORE_MIN_PS * 1ps);
+        reg_access(1'b0, ADDR_CONTROL, '0, 1'b1, value, done);
+        if (!done || value !== 32'h0)
+          fail($sformatf("core reset in traffic with SYN_ONLY: CONTROL %08h in the first access after it",
+                         value));
+      end
+    join
+    wait_ready();
+    wait_io(300);
+    write_sampling_live(ADDR_SAMPLE, SYN_SHIFT, "SHIFT written in traffic after a core reset");
+    write_sampling_live(ADDR_CONTROL, 32'h2, "SAMPLE_EN written in traffic after a core reset");
+    wait_io(400);
+    gen_left = 0;
+    final_check(1'b1);
+    syn_percent = -1;
+
+    // io reset at each cycle of a beat crossing to the core; SYN_ONLY is
+    // set in these reset loops only while sampling is off, so only its
+    // read-back changes
     set_sampling(1'b0, 0);
+    set_syn_only(1'b1);
     for (int k = 0; k < 8; k++) begin
       send_lone_beat();
       wait_io(k);
@@ -2387,6 +2779,7 @@
         end
       join
       settle_io_loss(io_mark, 2);
+      expect_reg(ADDR_CONTROL, cfg_control, "CONTROL kept over an io reset");
     end
 
     // io reset in mid-traffic at the minimum length
@@ -2395,6 +2788,7 @@
     #(0.6ns);
     reset_pulse(1'b0, 1'b1, 1'b0, 0, IO_MIN_PS, 0);
     settle_io_loss(io_mark, 24);
+    expect_reg(ADDR_CONTROL, cfg_control, "CONTROL kept over an io reset in traffic");
     final_check(1'b1);
 
     // io reset at each cycle of a records beat crossing to the io side
@@ -2430,6 +2824,7 @@
       reg_read(ADDR_RECORD_COUNT, value);
       if (longint'(value) - ledger.records_received > 8)
         fail("records lost beyond the lone flow's");
+      expect_reg(ADDR_CONTROL, cfg_control, "CONTROL kept over an io reset of a records beat");
     end
     note($sformatf("records beat crossing: calibration %0d io cycles", calibration));
     final_check(1'b0);
@@ -2438,6 +2833,7 @@
     for (int k = 0; k < 6; k++) begin
       realtime t_reset;
       realtime t_ack;
+      set_syn_only(1'b1);
       start_traffic(flows, 100000);
       wait_io(50);
       fork
@@ -2460,6 +2856,7 @@
       if (t_ack < t_reset && value !== SCAN_RESET)
         fail($sformatf("core reset at cycle %0d after a write: SCAN_INTERVAL %08h", k, value));
       cfg_scan = value;
+      expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after a core reset during a write");
       wait_ready();
       wait_source_empty();
     end
@@ -2467,11 +2864,13 @@
     // core reset at each cycle of a beat crossing to the core
     for (int k = 0; k < 8; k++) begin
       wait_status_idle();
+      set_syn_only(1'b1);
       send_lone_beat();
       wait_io(k);
       #(0.4ns);
       reset_pulse(1'b1, 1'b0, 1'b0, CORE_MIN_PS, 0, 0);
       expect_reg(ADDR_DESC_COUNT, 32'h0, "DESC_COUNT after a core reset");
+      expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
       wait_ready();
       wait_core(200);
       expect_reg(ADDR_DESC_COUNT, 32'h0, "DESC_COUNT after a core reset with no new traffic");
@@ -2479,6 +2878,7 @@
 
     // all three together, from mid-traffic with random backpressure
     for (int k = 0; k < 4; k++) begin
+      set_syn_only(1'b1);
       exp_ready_percent = 50;
       start_traffic(flows, 100000);
       wait_io(100 + 37 * k);
@@ -2495,6 +2895,7 @@
       if (value !== ID_VALUE)
         fail($sformatf("ID %08h right after all resets", value));
       wait_ready();
+      expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after all resets");
       wait_source_empty();
       wait_status_idle();
       exp_ready_percent = 100;
@@ -2575,6 +2976,7 @@
     wait_status_idle();
     reg_write(ADDR_TIMEOUT, 32'h0123);
     cfg_timeout = 32'h0123;
+    set_syn_only(1'b1);
     reg_read(ADDR_DESC_COUNT, kept);
     if (kept != 32'(ledger.kept_descriptors()))
       fail($sformatf("DESC_COUNT %0d in scan mode, %0d sent", kept, ledger.kept_descriptors()));
@@ -2617,6 +3019,7 @@
     reg_write(ADDR_TIMEOUT, 32'h0);
     scan_traffic();
     final_check(1'b1);
+    set_syn_only(1'b1);
 
     // exit: PLLs running, scan_mode down, then all three resets; the ports
     // mean nothing between the two
@@ -2636,6 +3039,7 @@
     join
     wait_ready();
     expect_reg(ADDR_STATUS, 32'h5, "STATUS after leaving scan mode");
+    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after leaving scan mode");
     scan_traffic();
     final_check(1'b1);
   endtask
@@ -2861,19 +3265,21 @@
       watchdog();
     join_none
     note($sformatf("run %s, seed %0d, pll_a period %0d ps", test_name, seed, pll_a_high + pll_a_low));
+
+    // Each run task is called from one place only, because the simulator
+    // copies a timed task into every call site, and its build time grows
+    // with the copies.
     case (test_name)
-      "workload":     test_throughput(1'b0, 1'b0);
-      "hot":          test_throughput(1'b1, 1'b0);
-      "slow_uniform": test_throughput(1'b0, 1'b1);
-      "slow_hot":     test_throughput(1'b1, 1'b1);
+      "workload", "hot", "slow_uniform", "slow_hot":
+        test_throughput(test_name == "hot" || test_name == "slow_hot",
+                        test_name == "slow_uniform" || test_name == "slow_hot");
       "collisions":   test_collisions();
       "aging":        test_aging();
       "flush_hold":   test_flush_hold();
       "backpressure": test_backpressure();
       "resets":       test_resets();
-      "reset_min":    test_reset_minimum();
-      "reset_min_slow": begin
-        clk_sel = 1'b1;
+      "reset_min", "reset_min_slow": begin
+        clk_sel = (test_name == "reset_min_slow");
         test_reset_minimum();
       end
       "clock_switch": test_clock_switch();
