// ----------------------------------------------------------------------------
// ftu_export.v  Record packer and sample queue
// ----------------------------------------------------------------------------

module ftu_export #(
    parameter BANKS = 8
) (
    input                    clk,
    input                    rst,
    input  [BANKS-1:0]       rec_valid,
    input  [BANKS*142-1:0]   rec_data,
    output [BANKS-1:0]       rec_ready,
    input                    smp_valid,
    input  [422:0]           smp_data,
    output reg               beat_valid,
    output [511:0]           beat_data,
    input                    beat_ready,
    output [1:0]             records_sent,
    output [1:0]             samples_sent,
    output [1:0]             sample_dropped
);

    localparam BANK_BITS = $clog2(BANKS);

    // ------------------------------------------------------------------------
    // Output beat
    // ------------------------------------------------------------------------

    reg  [1:0]   fill_count;
    reg  [3:0]   fill_timer;
    reg  [141:0] fill_slot [0:2];
    reg  [2:0]   sample_count;
    reg  [1:0]   sample_read;
    reg  [1:0]   sample_write;
    reg  [422:0] sample_entry [0:3];
    reg          beat_sample;
    reg  [425:0] beat_body;
    reg          prefer_sample;

    wire out_free      = ~beat_valid | beat_ready;
    wire records_ready = (fill_count == 2'd3) | ((fill_count != 2'd0) & (fill_timer == 4'd15));
    wire sample_ready  = sample_count != 3'd0;
    wire load_records  = out_free & records_ready & (~sample_ready | ~prefer_sample);
    wire load_sample   = out_free & sample_ready & (~records_ready | prefer_sample);

    always @(posedge clk) begin
        if (rst) begin
            beat_valid    <= 1'b0;
            prefer_sample <= 1'b0;
        end
        else begin
            beat_valid <= load_records | load_sample | (beat_valid & ~beat_ready);
            if (load_records)
                prefer_sample <= 1'b1;
            else if (load_sample)
                prefer_sample <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_records) begin
            beat_sample <= 1'b0;
            beat_body   <= {fill_slot[2], fill_slot[1], fill_slot[0]};
        end
        else if (load_sample) begin
            beat_sample <= 1'b1;
            beat_body   <= {3'd0, sample_entry[sample_read]};
        end
    end

    assign beat_data      = {84'd0, beat_body, beat_sample, ~beat_sample};
    assign records_sent   = load_records ? fill_count : 2'd0;
    assign samples_sent   = {1'b0, load_sample};

    // ------------------------------------------------------------------------
    // Sample queue
    // ------------------------------------------------------------------------

    wire sample_full = sample_count[2];
    wire sample_push = smp_valid & ~sample_full;

    assign sample_dropped = {1'b0, smp_valid & sample_full};

    always @(posedge clk) begin
        if (rst) begin
            sample_count <= 3'd0;
            sample_read  <= 2'd0;
            sample_write <= 2'd0;
        end
        else begin
            sample_count <= sample_count + {2'd0, sample_push} - {2'd0, load_sample};
            if (sample_push)
                sample_write <= sample_write + 1'b1;
            if (load_sample)
                sample_read <= sample_read + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (sample_push)
            sample_entry[sample_write] <= smp_data;
    end

    // ------------------------------------------------------------------------
    // Record choice
    // ------------------------------------------------------------------------

    // Records are chosen one cycle and taken the next, so the engines see a
    // registered rec_ready. An engine being taken from is left out of the
    // choice, because its queue head is about to change.
    reg  [BANKS-1:0]     grant [0:2];
    reg  [1:0]           take_count;
    reg  [BANK_BITS-1:0] pointer;

    wire [BANKS-1:0]     take     = grant[0] | grant[1] | grant[2];
    wire [BANKS-1:0]     eligible = rec_valid & ~take;
    wire [1:0]           room     = 2'd3 - ((load_records ? 2'd0 : fill_count) + take_count);

    // rotate so that position 0 is the engine after the last one taken
    wire [2*BANKS-1:0]   eligible_twice = {eligible, eligible};
    wire [BANKS-1:0]     rotated        = eligible_twice[{1'b0, pointer} +: BANKS];

    // rank = records ahead of this position in round-robin order, saturated
    reg  [1:0]           rank [0:BANKS-1];
    reg  [BANKS-1:0]     chosen;
    reg  [BANK_BITS-1:0] last_chosen;
    reg  [1:0]           chosen_count;
    reg  [1:0]           ahead;
    integer              i;

    always @(*) begin
        ahead = 2'd0;
        for (i = 0; i < BANKS; i = i + 1) begin
            rank[i] = ahead;
            if (rotated[i] & (ahead != 2'd3))
                ahead = ahead + 1'b1;
        end
    end

    always @(*) begin
        chosen_count = 2'd0;
        last_chosen  = {BANK_BITS{1'b0}};
        for (i = 0; i < BANKS; i = i + 1) begin
            chosen[i] = rotated[i] & (rank[i] < room);
            if (chosen[i]) begin
                chosen_count = rank[i] + 1'b1;
                last_chosen  = i[BANK_BITS-1:0];
            end
        end
    end

    genvar b;
    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_grant
            wire [BANKS-1:0] place;
            for (b = 0; b < BANKS; b = b + 1) begin : g_bank
                wire [BANK_BITS-1:0] position = b[BANK_BITS-1:0] - pointer;
                assign place[b] = chosen[position] & (rank[position] == r);
            end
            always @(posedge clk) begin
                if (rst)
                    grant[r] <= {BANKS{1'b0}};
                else
                    grant[r] <= place;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            take_count <= 2'd0;
            pointer    <= {BANK_BITS{1'b0}};
        end
        else begin
            take_count <= chosen_count;
            if (|chosen)
                pointer <= pointer + last_chosen + 1'b1;
        end
    end

    assign rec_ready = take;

    // ------------------------------------------------------------------------
    // Beat fill
    // ------------------------------------------------------------------------

    // Taken records land behind the records already held, or from slot 0
    // when the held beat leaves in the same cycle.
    wire [1:0] base = load_records ? 2'd0 : fill_count;

    generate
        for (r = 0; r < 3; r = r + 1) begin : g_slot
            reg  [BANKS-1:0] source;
            reg  [141:0]     record;
            wire             hold = ~load_records & (fill_count > r);
            integer          k;

            always @(*) begin
                source = grant[r];
                if (base == 2'd1)
                    source = (r >= 1) ? grant[(r+2)%3] : {BANKS{1'b0}};
                if (base == 2'd2)
                    source = (r == 2) ? grant[0] : {BANKS{1'b0}};
            end

            always @(*) begin
                record = 142'd0;
                for (k = 0; k < BANKS; k = k + 1)
                    record = record | ({142{source[k]}} & rec_data[k*142 +: 142]);
            end

            always @(posedge clk) begin
                if (~hold)
                    fill_slot[r] <= {|source, record[140:0]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            fill_count <= 2'd0;
            fill_timer <= 4'd0;
        end
        else begin
            fill_count <= base + take_count;
            if (load_records | (fill_count == 2'd0))
                fill_timer <= {3'd0, take_count != 2'd0};
            else if (fill_timer != 4'd15)
                fill_timer <= fill_timer + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    fill_bound  : assert property (@(posedge clk) disable iff (rst) {1'b0, fill_count} + {1'b0, take_count} <= 3'd3);
    take_valid  : assert property (@(posedge clk) disable iff (rst) (rec_ready & ~rec_valid) == {BANKS{1'b0}});
    beat_held   : assert property (@(posedge clk) disable iff (rst) beat_valid & ~beat_ready |=> beat_valid & $stable(beat_data));
    queue_bound : assert property (@(posedge clk) disable iff (rst) sample_count <= 3'd4);

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_check
            record_held : assert property (@(posedge clk) disable iff (rst) rec_valid[b] & ~rec_ready[b] |=> rec_valid[b] & $stable(rec_data[b*142 +: 142]));
        end
    endgenerate

endmodule
