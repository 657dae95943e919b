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
    output                   beat_valid,
    output [511:0]           beat_data,
    input                    beat_ready,
    output [1:0]             records_sent,
    output [1:0]             samples_sent,
    output [1:0]             sample_dropped
);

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
    reg          prefer_sample;

    // The beat goes straight from the fill slots or the sample queue head
    // into the egress FIFO, which registers it.
    wire records_ready = (fill_count == 2'd3) | ((fill_count != 2'd0) & (fill_timer == 4'd15));
    wire sample_ready  = sample_count != 3'd0;
    wire send_sample   = sample_ready & (~records_ready | prefer_sample);
    wire load_records  = beat_ready & records_ready & ~send_sample;
    wire load_sample   = beat_ready & send_sample;

    always @(posedge clk) begin
        if (rst)
            prefer_sample <= 1'b0;
        else if (load_records)
            prefer_sample <= 1'b1;
        else if (load_sample)
            prefer_sample <= 1'b0;
    end

    // Slots past the count hold stale records and read as zero.
    wire [425:0] records = {fill_slot[2] & {142{fill_count == 2'd3}},
                            fill_slot[1] & {142{fill_count >= 2'd2}},
                            fill_slot[0] & {142{fill_count != 2'd0}}};

    assign beat_valid     = records_ready | sample_ready;
    assign beat_data      = send_sample ? {87'd0, sample_entry[sample_read], 2'b10}
                                        : {84'd0, records, 2'b01};

    // ------------------------------------------------------------------------
    // Sample queue
    // ------------------------------------------------------------------------

    wire sample_full = sample_count[2];
    wire sample_push = smp_valid & ~sample_full;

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

    // Counter increments, registered because the counters sit apart
    reg [1:0] records_count;
    reg       samples_count;
    reg       dropped_count;

    always @(posedge clk) begin
        if (rst) begin
            records_count <= 2'd0;
            samples_count <= 1'b0;
            dropped_count <= 1'b0;
        end
        else begin
            records_count <= load_records ? fill_count : 2'd0;
            samples_count <= load_sample;
            dropped_count <= smp_valid & sample_full;
        end
    end

    assign records_sent   = records_count;
    assign samples_sent   = {1'b0, samples_count};
    assign sample_dropped = {1'b0, dropped_count};

    // ------------------------------------------------------------------------
    // Record choice
    // ------------------------------------------------------------------------

    // Records are chosen one cycle and taken the next, so the engines see a
    // registered rec_ready. An engine being taken from is left out of the
    // round-robin choice, because its queue head is about to change.
    //
    // A place that the round-robin choice leaves empty goes to an engine
    // being taken from, on the chance that it holds a second record, so that
    // one busy engine is not limited to a record every second cycle. That
    // place is always the last of its choice. If the engine turns out empty
    // when it is to be taken, the place is missed: rec_ready stays low, and
    // the record written into the fill slot lies past the count.
    reg  [BANKS-1:0]     grant [0:2];
    reg  [1:0]           take_count;
    reg  [BANKS-1:0]     again;
    reg  [BANKS-1:0]     upper;

    wire [BANKS-1:0]     take     = grant[0] | grant[1] | grant[2];
    wire [BANKS-1:0]     eligible = rec_valid & ~take;
    wire                 missed   = |(again & ~rec_valid);
    wire [1:0]           landing  = take_count - {1'b0, missed};

    // Records land a cycle after the choice, into the beat as it is then.
    // None are chosen to land in a beat that may leave at that edge, so the
    // landing slots depend on registers alone. A beat that leaves takes no
    // landing records with it, so after it the room is three, and beat_ready
    // only selects that at the end.
    wire [1:0]           stay_count  = fill_count + landing;
    wire                 timer_clear = load_records | (fill_count == 2'd0);
    wire [3:0]           next_timer  = timer_clear ? 4'd0 : (fill_timer == 4'd15) ? fill_timer : fill_timer + 1'b1;
    wire                 stay_timer  = (fill_count != 2'd0) & (fill_timer >= 4'd14);
    wire                 stay_ready  = (stay_count == 2'd3) | ((stay_count != 2'd0) & stay_timer);
    wire                 room_one    = load_records | (~stay_ready & (stay_count != 2'd3));
    wire                 room_two    = load_records | (~stay_ready & ~stay_count[1]);
    wire                 room_three  = load_records | (~stay_ready & (stay_count == 2'd0));

    // Round-robin order runs through the engines marked in upper, then the
    // rest, both by index, so that no rotation is needed. The order moves on
    // a cycle after a choice, when the engines chosen are left out anyway.
    // For each of the sixteen places of that order, ahead_one, ahead_two and
    // ahead_three tell whether at least that many eligible engines come
    // before it. They are OR trees, shallower than counters.
    wire [2*BANKS-1:0] order = {eligible & ~upper, eligible & upper};

    reg  [2*BANKS-1:0] ahead_one;
    reg  [2*BANKS-1:0] ahead_two;
    reg  [2*BANKS-1:0] ahead_three;
    reg                seen_one;
    reg                seen_two;
    reg                seen_three;
    integer            i;

    always @(*) begin
        seen_one   = 1'b0;
        seen_two   = 1'b0;
        seen_three = 1'b0;
        for (i = 0; i < 2 * BANKS; i = i + 1) begin
            ahead_one[i]   = seen_one;
            ahead_two[i]   = seen_two;
            ahead_three[i] = seen_three;
            seen_three     = seen_three | (order[i] & seen_two);
            seen_two       = seen_two | (order[i] & seen_one);
            seen_one       = seen_one | order[i];
        end
    end

    // eligible engines in all, up to three, without the order
    reg total_one;
    reg total_two;
    reg total_three;

    always @(*) begin
        total_one   = 1'b0;
        total_two   = 1'b0;
        total_three = 1'b0;
        for (i = 0; i < BANKS; i = i + 1) begin
            total_three = total_three | (eligible[i] & total_two);
            total_two   = total_two | (eligible[i] & total_one);
            total_one   = total_one | eligible[i];
        end
    end

    // place r of this choice goes to the engine with exactly r ahead
    reg  [BANKS-1:0]   first;
    reg  [BANKS-1:0]   second;
    reg  [BANKS-1:0]   third;
    reg  [1:0]         chosen_count;

    // The extra place follows the places of the choice. Its engine is the
    // one in the first place being taken, which moves round with the
    // grants; a missed place is always alone, so it is left out.
    wire [BANKS-1:0] held        = grant[0] & rec_valid;
    wire             extra_one   = room_one & ~total_one;
    wire             extra_two   = room_two & total_one & ~total_two;
    wire             extra_three = room_three & total_two & ~total_three;
    wire             extra       = (held != {BANKS{1'b0}}) & (extra_one | extra_two | extra_three);

    always @(*) begin
        for (i = 0; i < BANKS; i = i + 1) begin
            if (upper[i]) begin
                first[i]  = eligible[i] & room_one   & ~ahead_one[i];
                second[i] = eligible[i] & room_two   & ahead_one[i] & ~ahead_two[i];
                third[i]  = eligible[i] & room_three & ahead_two[i] & ~ahead_three[i];
            end
            else begin
                first[i]  = eligible[i] & room_one   & ~ahead_one[BANKS+i];
                second[i] = eligible[i] & room_two   & ahead_one[BANKS+i] & ~ahead_two[BANKS+i];
                third[i]  = eligible[i] & room_three & ahead_two[BANKS+i] & ~ahead_three[BANKS+i];
            end
        end
        if (total_three & room_three)
            chosen_count = 2'd3;
        else if (total_two & room_two)
            chosen_count = 2'd2;
        else if (total_one & room_one)
            chosen_count = 2'd1;
        else
            chosen_count = 2'd0;
    end

    // The next order starts after the last engine taken in round-robin
    // order, which holds the highest such place among the grants; the extra
    // place does not move it. An all-clear upper gives the same order as
    // all set.
    wire [BANKS-1:0] order_two   = grant[2] & ~again;
    wire [BANKS-1:0] order_one   = grant[1] & ~again;
    wire [BANKS-1:0] order_taken = take & ~again;
    wire [BANKS-1:0] last_taken  = (order_two != {BANKS{1'b0}}) ? order_two : (order_one != {BANKS{1'b0}}) ? order_one : grant[0];
    reg  [BANKS-1:0] next_upper;

    always @(*) begin
        for (i = 0; i < BANKS; i = i + 1)
            next_upper[i] = ~|(last_taken >> i);
    end

    always @(posedge clk) begin
        if (rst) begin
            grant[0] <= {BANKS{1'b0}};
            grant[1] <= {BANKS{1'b0}};
            grant[2] <= {BANKS{1'b0}};
        end
        else begin
            grant[0] <= first | (held & {BANKS{extra_one}});
            grant[1] <= second | (held & {BANKS{extra_two}});
            grant[2] <= third | (held & {BANKS{extra_three}});
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            take_count <= 2'd0;
            again      <= {BANKS{1'b0}};
            upper      <= {BANKS{1'b1}};
        end
        else begin
            take_count <= chosen_count + {1'b0, extra};
            again      <= held & {BANKS{extra}};
            if (|order_taken)
                upper <= next_upper;
        end
    end

    assign rec_ready = take & (~again | rec_valid);

    // ------------------------------------------------------------------------
    // Beat fill
    // ------------------------------------------------------------------------

    // Taken records land behind the records already held.
    genvar b;
    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_slot
            reg  [BANKS-1:0] source;
            reg  [141:0]     record;
            integer          k;

            always @(*) begin
                source = grant[r];
                if (fill_count == 2'd1)
                    source = (r >= 1) ? grant[(r+2)%3] : {BANKS{1'b0}};
                if (fill_count == 2'd2)
                    source = (r == 2) ? grant[0] : {BANKS{1'b0}};
                if (fill_count == 2'd3)
                    source = {BANKS{1'b0}};
            end

            always @(*) begin
                record = 142'd0;
                for (k = 0; k < BANKS; k = k + 1)
                    record = record | ({142{source[k]}} & rec_data[k*142 +: 142]);
            end

            always @(posedge clk) begin
                if (|source)
                    fill_slot[r] <= {1'b1, record[140:0]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            fill_count <= 2'd0;
            fill_timer <= 4'd0;
        end
        else begin
            fill_count <= load_records ? 2'd0 : stay_count;
            fill_timer <= next_timer;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    fill_bound  : assert property (@(posedge clk) disable iff (rst) {1'b0, fill_count} + {1'b0, take_count} <= 3'd3);
    land_apart  : assert property (@(posedge clk) disable iff (rst) take_count != 2'd0 |-> ~records_ready);
    take_valid  : assert property (@(posedge clk) disable iff (rst) (rec_ready & ~rec_valid) == {BANKS{1'b0}});
    beat_held   : assert property (@(posedge clk) disable iff (rst) beat_valid & ~beat_ready |=> beat_valid);
    queue_bound : assert property (@(posedge clk) disable iff (rst) sample_count <= 3'd4);
    again_one   : assert property (@(posedge clk) disable iff (rst) $onehot0(again));
    again_last  : assert property (@(posedge clk) disable iff (rst) again != {BANKS{1'b0}} |-> take_count != 2'd0 && again == grant[take_count - 2'd1]);

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_check
            record_held : assert property (@(posedge clk) disable iff (rst) rec_valid[b] & ~rec_ready[b] |=> rec_valid[b] & $stable(rec_data[b*142 +: 142]));
        end
    endgenerate

endmodule
