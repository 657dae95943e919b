// ----------------------------------------------------------------------------
// ftu_engine.v  Update engine with coalescing queue
// ----------------------------------------------------------------------------

module ftu_engine #(
    parameter BANKS   = 8,
    parameter BANK_ID = 0
) (
    input                           clk,
    input                           rst,
    input                           scan_en,

    input                           upd_valid,
    input  [11-$clog2(BANKS):0]     upd_bucket,
    input  [30:0]                   upd_sig,
    input  [15:0]                   upd_len,
    input  [15:0]                   upd_last_seen,
    input  [7:0]                    upd_flags,
    output [3:0]                    queue_used,

    input                           scan_valid,
    input  [1:0]                    scan_kind,
    input  [11-$clog2(BANKS):0]     scan_bucket,
    output                          scan_ready,
    output                          scan_idle,

    input  [15:0]                   now,
    input  [14:0]                   timeout,
    input                           age_en,

    output                          rec_valid,
    output [141:0]                  rec_data,
    input                           rec_ready,

    output                          idle
);

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------

    localparam       BANK_BITS        = $clog2(BANKS);
    localparam       BW               = 12 - BANK_BITS;
    localparam       MACROS           = 16 / BANKS;
    localparam       MACRO_BITS       = BW - 8;
    localparam       DEPTH            = 8;
    localparam [2:0] RECORDS          = 3'd6;
    localparam [2:0] RECORD_LAST      = RECORDS - 3'd1;
    localparam       RECORD_BITS      = 2 + BW + 127;

    localparam [1:0] KIND_AGE         = 2'd0;
    localparam [1:0] KIND_FLUSH       = 2'd1;
    localparam [1:0] KIND_CLEAR       = 2'd2;

    localparam [1:0] REASON_COLLISION = 2'd0;
    localparam [1:0] REASON_IDLE      = 2'd1;
    localparam [1:0] REASON_FLUSH     = 2'd2;
    localparam [1:0] REASON_OVERFLOW  = 2'd3;

    localparam [BANK_BITS-1:0] BANK   = BANK_ID[BANK_BITS-1:0];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // coalescing queue
    reg                   entry_valid    [0:DEPTH-1];
    reg  [BW-1:0]         entry_bucket   [0:DEPTH-1];
    reg  [30:0]           entry_sig      [0:DEPTH-1];
    reg  [15:0]           entry_packets  [0:DEPTH-1];
    reg  [31:0]           entry_bytes    [0:DEPTH-1];
    reg  [15:0]           entry_last_seen[0:DEPTH-1];
    reg  [7:0]            entry_flags    [0:DEPTH-1];
    reg  [2:0]            queue_head;
    reg  [2:0]            queue_tail;
    reg  [3:0]            queue_count;

    // issue register, E5 and E6
    reg                   issue_scan;
    reg  [1:0]            issue_kind;
    reg  [BW-1:0]         issue_bucket;
    reg  [30:0]           issue_sig;
    reg  [15:0]           issue_packets;
    reg  [31:0]           issue_bytes;
    reg  [15:0]           issue_last_seen;
    reg  [7:0]            issue_flags;

    // apply register, E7
    reg                   apply_scan;
    reg  [1:0]            apply_kind;
    reg  [BW-1:0]         apply_bucket;
    reg  [30:0]           apply_sig;
    reg  [15:0]           apply_packets;
    reg  [31:0]           apply_bytes;
    reg  [15:0]           apply_last_seen;
    reg  [7:0]            apply_flags;

    // write stage, E8
    reg                   write_scan;
    reg  [BW-1:0]         write_bucket;

    // stage flags
    reg                   read_valid;
    reg                   capture_valid;
    reg                   apply_valid;
    reg                   write_valid;
    reg                   forward;

    // bucket words
    reg  [127:0]          read_data;
    reg                   read_sig_equal;
    reg                   read_overflow;
    reg  [127:0]          write_data;

    // record queue
    reg  [RECORD_BITS-1:0] record_entry  [0:RECORDS-1];
    reg  [2:0]            record_head;
    reg  [2:0]            record_tail;
    reg  [2:0]            record_count;
    reg  [2:0]            record_credits;

    // scan wait
    reg  [5:0]            scan_wait;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire pipeline_busy = read_valid | capture_valid | apply_valid | write_valid;

    // Every input of the enable is a register output, so it settles early in
    // the cycle. The gate runs whenever a register below may change.
    wire clock_enable = rst
                      | upd_valid
                      | scan_valid
                      | (queue_count != 4'd0)
                      | pipeline_busy
                      | (record_count != 3'd0);

    wire gated_clk;

    ftu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // E4: issue choice
    // ------------------------------------------------------------------------

    // A read is allowed when no RMW read in the previous cycle (E5 busy) and
    // none is in E7, whose write would meet this read at the macro. RMWs in
    // flight are therefore two or four or more cycles apart.
    wire slot_free    = !read_valid && !apply_valid;
    wire can_issue    = slot_free && (record_credits != 3'd0);
    wire queue_ready  = queue_count != 4'd0;
    wire scan_forced  = scan_wait[5];

    wire take_scan    = can_issue && scan_valid && (scan_forced || (!queue_ready && !upd_valid));
    wire issue_head   = can_issue && queue_ready && !take_scan;
    wire direct_load  = can_issue && !queue_ready && upd_valid && !take_scan;
    wire issue_any    = take_scan || issue_head || direct_load;

    // ------------------------------------------------------------------------
    // E4: match and merged sums
    // ------------------------------------------------------------------------

    // Each entry's merged sums are formed in parallel with the match, so the
    // match only drives the entry's enable. An entry that is free or leaves
    // this cycle can only be allocated, so it takes the update's own counts.
    // The tail entry takes every arriving update while it is free, and only
    // its valid bit waits for the match result. An entry closes at 2^15
    // packets. Its byte count cannot reach 2^31 before that, because a
    // length is below 2^16, so bit 31 of the bytes needs no test.
    reg  [DEPTH-1:0] match;
    reg  [DEPTH-1:0] entry_reuse;
    reg  [DEPTH-1:0] entry_fill;
    reg  [DEPTH-1:0] entry_load;
    reg  [15:0]      merged_packets [0:DEPTH-1];
    reg  [31:0]      merged_bytes   [0:DEPTH-1];
    reg  [7:0]       merged_flags   [0:DEPTH-1];
    reg  [16:0]      bytes_low      [0:DEPTH-1];
    reg  [15:0]      bytes_high     [0:DEPTH-1];

    wire any_match = |match;
    wire allocate  = upd_valid && !any_match && !direct_load;

    integer k;

    always @* begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            entry_reuse[k] = !entry_valid[k] || (issue_head && queue_head == k[2:0]);
            entry_fill[k]  = upd_valid && entry_reuse[k] && queue_tail == k[2:0];
            match[k]       = upd_valid
                           && !entry_reuse[k]
                           && !entry_packets[k][15]
                           && entry_bucket[k] == upd_bucket
                           && entry_sig[k] == upd_sig;
        end
    end

    // The upper half of the byte sum is chosen by the carry of the lower
    // half, so the late length only passes a 16-bit adder.
    always @* begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            entry_load[k] = match[k] || entry_fill[k];
            bytes_low[k]  = {1'b0, entry_bytes[k][15:0]} + {1'b0, upd_len};
            bytes_high[k] = entry_bytes[k][31:16] + 16'd1;
            if (entry_reuse[k]) begin
                merged_packets[k] = 16'd1;
                merged_bytes[k]   = {16'd0, upd_len};
                merged_flags[k]   = upd_flags;
            end
            else begin
                merged_packets[k] = entry_packets[k] + 16'd1;
                merged_bytes[k]   = {bytes_low[k][16] ? bytes_high[k] : entry_bytes[k][31:16], bytes_low[k][15:0]};
                merged_flags[k]   = entry_flags[k] | upd_flags;
            end
        end
    end

    // ------------------------------------------------------------------------
    // E4: queue update
    // ------------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (rst) begin
            for (k = 0; k < DEPTH; k = k + 1)
                entry_valid[k] <= 1'b0;
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end
        else begin
            for (k = 0; k < DEPTH; k = k + 1) begin
                if (issue_head && queue_head == k[2:0])
                    entry_valid[k] <= 1'b0;
                if (allocate && queue_tail == k[2:0])
                    entry_valid[k] <= 1'b1;
            end
            if (issue_head)
                queue_head <= queue_head + 3'd1;
            if (allocate)
                queue_tail <= queue_tail + 3'd1;
            queue_count <= queue_count + {3'd0, allocate} - {3'd0, issue_head};
        end
    end

    always @(posedge gated_clk) begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (entry_fill[k]) begin
                entry_bucket[k]    <= upd_bucket;
                entry_sig[k]       <= upd_sig;
            end
            if (entry_load[k]) begin
                entry_packets[k]   <= merged_packets[k];
                entry_bytes[k]     <= merged_bytes[k];
                entry_last_seen[k] <= upd_last_seen;
                entry_flags[k]     <= merged_flags[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // E4: issue register
    // ------------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (issue_any) begin
            issue_scan <= take_scan;
            issue_kind <= scan_kind;
            if (take_scan)
                issue_bucket <= scan_bucket;
            else if (issue_head)
                issue_bucket <= entry_bucket[queue_head];
            else
                issue_bucket <= upd_bucket;
            if (issue_head) begin
                issue_sig       <= entry_sig[queue_head];
                issue_packets   <= entry_packets[queue_head];
                issue_bytes     <= entry_bytes[queue_head];
                issue_last_seen <= entry_last_seen[queue_head];
                issue_flags     <= entry_flags[queue_head];
            end
            else begin
                issue_sig       <= upd_sig;
                issue_packets   <= 16'd1;
                issue_bytes     <= {16'd0, upd_len};
                issue_last_seen <= upd_last_seen;
                issue_flags     <= upd_flags;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage flags and forwarding
    // ------------------------------------------------------------------------

    // The RMW two cycles ahead is in E7 while this one reads. When both
    // address one bucket, E6 takes the write register instead of the macro,
    // because the macro is written only after this read.
    always @(posedge gated_clk) begin
        if (rst) begin
            read_valid    <= 1'b0;
            capture_valid <= 1'b0;
            apply_valid   <= 1'b0;
            write_valid   <= 1'b0;
            forward       <= 1'b0;
        end
        else begin
            read_valid    <= issue_any;
            capture_valid <= read_valid;
            apply_valid   <= capture_valid;
            write_valid   <= apply_valid;
            forward       <= read_valid && apply_valid && issue_bucket == apply_bucket;
        end
    end

    // ------------------------------------------------------------------------
    // E5: SRAM macros
    // ------------------------------------------------------------------------

    // CLEAR writes zeros whatever the bucket holds, so it skips the read.
    // Each macro's enable also gates its clock (ftu_sram), so a macro is
    // clocked only in the cycles that read or write it. Like the engine
    // gate's, the enable comes from registers and settles early.
    wire                  read_needed   = read_valid && !(issue_scan && issue_kind == KIND_CLEAR);
    wire [MACRO_BITS-1:0] read_macro    = issue_bucket[BW-1:8];
    wire [MACRO_BITS-1:0] write_macro   = write_bucket[BW-1:8];
    wire [7:0]            sram_address  = write_valid ? write_bucket[7:0] : issue_bucket[7:0];
    wire [127:0]          macro_data [0:MACROS-1];

    genvar m;
    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_macro
            wire [MACRO_BITS-1:0] index  = m;
            wire                  enable = (read_needed && read_macro == index)
                                        || (write_valid && write_macro == index);

            ftu_sram u_sram (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .write       (write_valid),
                .address     (sram_address),
                .write_data  (write_data),
                .read_data   (macro_data[m])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // E6: read data register
    // ------------------------------------------------------------------------

    // The stage registers from here on load in every cycle. Each holds a
    // valid value only in the cycle of its stage flag, which is all that is
    // read, so they need no hold path.
    wire [127:0] bucket_word = forward ? write_data : macro_data[read_macro];

    // The signature compare and the carries of both counts are taken here,
    // where the read leaves time, so that E7 chooses its word from registers.
    wire packets_carry = bucket_word[63:32] > ~{16'd0, issue_packets};
    wire bytes_carry   = bucket_word[103:64] > ~{8'd0, issue_bytes};

    always @(posedge gated_clk) begin
        read_data       <= bucket_word;
        read_sig_equal  <= bucket_word[31:1] == issue_sig;
        read_overflow   <= packets_carry || bytes_carry;
        apply_scan      <= issue_scan;
        apply_kind      <= issue_kind;
        apply_bucket    <= issue_bucket;
        apply_sig       <= issue_sig;
        apply_packets   <= issue_packets;
        apply_bytes     <= issue_bytes;
        apply_last_seen <= issue_last_seen;
        apply_flags     <= issue_flags;
    end

    // ------------------------------------------------------------------------
    // E7: compare, add, evict
    // ------------------------------------------------------------------------

    wire         bucket_valid     = read_data[0];
    wire [31:0]  bucket_packets   = read_data[63:32];
    wire [39:0]  bucket_bytes     = read_data[103:64];
    wire [15:0]  bucket_last_seen = read_data[119:104];
    wire [7:0]   bucket_flags     = read_data[127:120];

    wire [31:0]  packets_sum      = bucket_packets + {16'd0, apply_packets};
    wire [39:0]  bytes_sum        = bucket_bytes + {8'd0, apply_bytes};
    wire [15:0]  age              = now - bucket_last_seen;
    wire         age_expired      = age_en && timeout != 15'd0 && age >= {1'b0, timeout};

    wire [127:0] fresh_word       = {apply_flags, apply_last_seen, 8'd0, apply_bytes, 16'd0, apply_packets, apply_sig, 1'b1};
    wire [127:0] added_word       = {bucket_flags | apply_flags, apply_last_seen, bytes_sum, packets_sum, apply_sig, 1'b1};

    reg          record_hit;
    reg  [1:0]   record_reason;
    reg  [127:0] write_next;

    always @* begin
        record_hit    = 1'b0;
        record_reason = REASON_COLLISION;
        write_next    = 128'd0;
        if (!apply_scan) begin
            record_hit = bucket_valid && (!read_sig_equal || read_overflow);
            if (read_sig_equal)
                record_reason = REASON_OVERFLOW;
            if (bucket_valid && read_sig_equal && !read_overflow)
                write_next = added_word;
            else
                write_next = fresh_word;
        end
        else begin
            case (apply_kind)
                KIND_AGE: begin
                    record_hit    = bucket_valid && age_expired;
                    record_reason = REASON_IDLE;
                    if (!age_expired)
                        write_next = read_data;
                end
                KIND_FLUSH: begin
                    record_hit    = bucket_valid;
                    record_reason = REASON_FLUSH;
                end
                default: begin
                    record_hit    = 1'b0;
                end
            endcase
        end
    end

    always @(posedge gated_clk) begin
        write_data   <= write_next;
        write_scan   <= apply_scan;
        write_bucket <= apply_bucket;
    end

    // ------------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------------

    // Every RMW holds a credit from issue to E7, so the entry at the tail is
    // free at E7 and takes the record word unconditionally. Only the count
    // depends on the late evict decision.
    wire record_push = apply_valid && record_hit;
    wire record_pop  = rec_valid && rec_ready;

    always @(posedge gated_clk) begin
        if (apply_valid)
            record_entry[record_tail] <= {read_data[127:1], apply_bucket, record_reason};
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            record_head    <= 3'd0;
            record_tail    <= 3'd0;
            record_count   <= 3'd0;
            record_credits <= RECORDS;
        end
        else begin
            if (record_pop)
                record_head <= (record_head == RECORD_LAST) ? 3'd0 : record_head + 3'd1;
            if (record_push)
                record_tail <= (record_tail == RECORD_LAST) ? 3'd0 : record_tail + 3'd1;
            record_count   <= record_count + {2'd0, record_push} - {2'd0, record_pop};
            record_credits <= record_credits
                            - {2'd0, issue_any}
                            + {2'd0, apply_valid && !record_hit}
                            + {2'd0, record_pop};
        end
    end

    wire [RECORD_BITS-1:0] record_out = record_entry[record_head];

    assign rec_valid = record_count != 3'd0;
    assign rec_data  = {1'b1, record_out[RECORD_BITS-1:2+BW], record_out[2+BW-1:2], BANK, record_out[1:0]};

    // ------------------------------------------------------------------------
    // Scan operations
    // ------------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (rst || !scan_valid || take_scan)
            scan_wait <= 6'd0;
        else if (!scan_forced)
            scan_wait <= scan_wait + 6'd1;
    end

    wire scan_in_read    = (read_valid || capture_valid) && issue_scan;
    wire scan_in_apply   = (apply_valid && apply_scan) || (write_valid && write_scan);
    wire update_in_read  = (read_valid || capture_valid) && !issue_scan;
    wire update_in_apply = (apply_valid && !apply_scan) || (write_valid && !write_scan);

    assign scan_ready = take_scan;
    assign scan_idle  = !take_scan && !scan_in_read && !scan_in_apply;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Scan operations are left out of idle, because a fast aging sweep keeps
    // the pipeline busy and software would never see the traffic settled.
    assign queue_used = queue_count;
    assign idle       = !queue_ready && !update_in_read && !update_in_apply;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // single-port macro
    assert property (@(posedge clk) disable iff (rst) !(read_valid && write_valid));

    // RMW spacing
    assert property (@(posedge clk) disable iff (rst) issue_any |-> !read_valid && !apply_valid);

    // coalescing queue
    assert property (@(posedge clk) disable iff (rst) $onehot0(match));
    assert property (@(posedge clk) disable iff (rst) allocate |-> queue_count != 4'd8 || issue_head);
    assert property (@(posedge clk) disable iff (rst) allocate |-> entry_reuse[queue_tail]);
    assert property (@(posedge clk) disable iff (rst) queue_count <= 4'd8);

    // record queue
    assert property (@(posedge clk) disable iff (rst) record_push |-> record_count != RECORDS || record_pop);
    assert property (@(posedge clk) disable iff (rst) {1'b0, record_count} + {1'b0, record_credits} <= {1'b0, RECORDS});
    assert property (@(posedge clk) disable iff (rst) issue_any |-> record_credits != 3'd0);
    assert property (@(posedge clk) disable iff (rst) rec_valid && !rec_ready |=> rec_valid && $stable(rec_data));
    assert property (@(posedge clk) disable iff (rst) record_count <= RECORDS && record_credits <= RECORDS);
    assert property (@(posedge clk) disable iff (rst) record_head <= RECORD_LAST && record_tail <= RECORD_LAST);

    // fixed latency from an idle engine, unless a reset came between
    wire latency_start = upd_valid
                      && !queue_ready
                      && !pipeline_busy
                      && record_credits != 3'd0
                      && !(scan_valid && scan_forced);

    assert property (@(posedge clk) disable iff (rst)
        $past(latency_start, 4) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4)
        |-> write_valid && !write_scan && write_bucket == $past(upd_bucket, 4));

endmodule
