// ----------------------------------------------------------------------------
// ftu_dispatch.v  Engine input register and queue credits
// ----------------------------------------------------------------------------

module ftu_dispatch #(
    parameter BANKS = 8
) (
    input                          clk,
    input                          rst,
    input                          h2_valid,
    input  [11:0]                  h2_index,
    input  [30:0]                  h2_sig,
    input  [379:0]                 h2_desc,
    input                          h2_sample,
    input  [BANKS*4-1:0]           queue_used,
    output                         read_allow,
    output reg [BANKS-1:0]         upd_valid,
    output [11-$clog2(BANKS):0]    upd_bucket,
    output [30:0]                  upd_sig,
    output [15:0]                  upd_len,
    output [15:0]                  upd_last_seen,
    output [7:0]                   upd_flags,
    output reg                     smp_valid,
    output [422:0]                 smp_data,
    output                         busy
);

    localparam BANK_BITS   = $clog2(BANKS);
    localparam [3:0] QUEUE_DEPTH = 4'd8;
    localparam [2:0] LIMIT_MAX   = 3'd7;

    // ------------------------------------------------------------------------
    // D3 register
    // ------------------------------------------------------------------------

    wire [BANKS-1:0] h2_bank;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_decode
            assign h2_bank[b] = h2_valid & (h2_index[BANK_BITS-1:0] == b);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            upd_valid <= {BANKS{1'b0}};
            smp_valid <= 1'b0;
        end
        else begin
            upd_valid <= h2_bank;
            smp_valid <= h2_valid & h2_sample;
        end
    end

    reg [379:0] d3_desc;
    reg [11:0]  d3_index;
    reg [30:0]  d3_sig;

    always @(posedge clk) begin
        d3_desc  <= h2_desc;
        d3_index <= h2_index;
        d3_sig   <= h2_sig;
    end

    assign upd_bucket    = d3_index[11:BANK_BITS];
    assign upd_sig       = d3_sig;
    assign upd_len       = d3_desc[367:352];
    assign upd_last_seen = d3_desc[351:336];
    assign upd_flags     = d3_desc[375:368];
    assign smp_data      = {d3_sig, d3_index, d3_desc};
    assign busy          = |upd_valid;

    // ------------------------------------------------------------------------
    // Queue credits
    // ------------------------------------------------------------------------

    // A read now reaches the queues five edges later. Until then a queue may
    // also receive the descriptors at I0 and H1, whose bank is not yet known,
    // and those at H2 and D3 that go to it. The grants of the last two cycles
    // stand for I0 and H1, because only a granted read fills I0. The limit
    // register holds the room left after I0, H1 and D3 and the read itself.
    reg              read_d1;
    reg [2:0]        limit [0:BANKS-1];
    wire [BANKS-1:0] room_for_read;
    wire [BANKS-1:0] room_for_two;

    always @(posedge clk) begin
        if (rst)
            read_d1 <= 1'b0;
        else
            read_d1 <= read_allow;
    end

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_credit
            wire [3:0] used = queue_used[b*4 +: 4];

            always @(posedge clk) begin
                if (rst)
                    limit[b] <= LIMIT_MAX;
                else
                    limit[b] <= LIMIT_MAX - {2'd0, read_allow} - {2'd0, read_d1} - {2'd0, h2_bank[b]};
            end

            assign room_for_read[b] = used <= {1'b0, limit[b]};
            assign room_for_two[b]  = used < {1'b0, limit[b]};
        end
    endgenerate

    // The H2 descriptor needs a second entry only in its own bank, so its
    // index selects one bank's check and stays off the compares.
    assign read_allow = (&room_for_read) & (~h2_valid | room_for_two[h2_index[BANK_BITS-1:0]]);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_check
            queue_bound : assert property (@(posedge clk) disable iff (rst) queue_used[b*4 +: 4] <= QUEUE_DEPTH);
        end
    endgenerate

    update_one_hot : assert property (@(posedge clk) disable iff (rst) $onehot0(upd_valid));

endmodule
