// ----------------------------------------------------------------------------
// ftu_hash.v  Flow key hashes and packet sampler
// ----------------------------------------------------------------------------

module ftu_hash (
    input              clk,
    input              rst,
    input              in_valid,
    input      [379:0] in_desc,
    input              sample_en,
    input              syn_only,
    input      [4:0]   sample_shift,
    output reg         h2_valid,
    output reg [11:0]  h2_index,
    output reg [30:0]  h2_sig,
    output reg [379:0] h2_desc,
    output reg         h2_sample,
    output reg [15:0]  now,
    output             busy
);

    // ------------------------------------------------------------------------
    // CRC matrices
    // ------------------------------------------------------------------------

    localparam [31:0] INDEX_POLY = 32'hEDB88320;
    localparam [31:0] SIG_POLY   = 32'h82F63B78;
    localparam        KEY_BITS   = 320;
    localparam        GROUPS     = 4;
    localparam        GROUP_BITS = KEY_BITS / GROUPS;
    localparam [31:0] LFSR_TAPS  = 32'h80200003;

    // Key bit b enters the reflected register as the polynomial and is then
    // shifted by the 319 - b bits that follow it, so each column of the
    // matrix is one more shift of the polynomial.
    function [KEY_BITS-1:0] crc_terms;
        input [31:0] poly;
        input [4:0]  out_bit;
        reg   [31:0] state;
        integer      b;
        begin
            state = poly;
            for (b = KEY_BITS - 1; b >= 0; b = b - 1) begin
                crc_terms[b] = state[out_bit];
                state        = {1'b0, state[31:1]} ^ (state[0] ? poly : 32'd0);
            end
        end
    endfunction

    // CRC of an all-zero key, initial value and final inversion included
    function [31:0] crc_offset;
        input [31:0] poly;
        reg   [31:0] state;
        integer      b;
        begin
            state = 32'hFFFFFFFF;
            for (b = 0; b < KEY_BITS; b = b + 1)
                state = {1'b0, state[31:1]} ^ (state[0] ? poly : 32'd0);
            crc_offset = state ^ 32'hFFFFFFFF;
        end
    endfunction

    localparam [31:0] INDEX_OFFSET = crc_offset(INDEX_POLY);
    localparam [31:0] SIG_OFFSET   = crc_offset(SIG_POLY);

    // ------------------------------------------------------------------------
    // H1: partial sums over key groups
    // ------------------------------------------------------------------------

    wire [319:0]        key = in_desc[319:0];
    wire [12*GROUPS-1:0] index_partial;
    wire [31*GROUPS-1:0] sig_partial;

    genvar j;
    genvar g;
    generate
        for (j = 0; j < 12; j = j + 1) begin : g_index_bit
            localparam [KEY_BITS-1:0] TERMS = crc_terms(INDEX_POLY, j);
            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                assign index_partial[j*GROUPS+g] = ^(key[g*GROUP_BITS +: GROUP_BITS] & TERMS[g*GROUP_BITS +: GROUP_BITS]);
            end
        end
        for (j = 0; j < 31; j = j + 1) begin : g_sig_bit
            localparam [KEY_BITS-1:0] TERMS = crc_terms(SIG_POLY, j);
            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                assign sig_partial[j*GROUPS+g] = ^(key[g*GROUP_BITS +: GROUP_BITS] & TERMS[g*GROUP_BITS +: GROUP_BITS]);
            end
        end
    endgenerate

    // Sampler
    reg  [31:0] lfsr;
    wire [15:0] sample_mask;
    wire        sample_hit;

    generate
        for (j = 0; j < 16; j = j + 1) begin : g_mask
            assign sample_mask[j] = sample_shift > j;
        end
    endgenerate

    assign sample_hit = sample_en & ~|(lfsr[15:0] & sample_mask);

    always @(posedge clk) begin
        if (rst)
            lfsr <= 32'd1;
        else if (in_valid)
            lfsr <= {1'b0, lfsr[31:1]} ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
    end

    // Newest timestamp
    always @(posedge clk) begin
        if (rst)
            now <= 16'd0;
        else if (in_valid)
            now <= in_desc[351:336];
    end

    // H1 registers
    reg                  h1_valid;
    reg                  h1_sample;
    reg [379:0]          h1_desc;
    reg [12*GROUPS-1:0]  h1_index_partial;
    reg [31*GROUPS-1:0]  h1_sig_partial;

    always @(posedge clk) begin
        if (rst)
            h1_valid <= 1'b0;
        else
            h1_valid <= in_valid;
    end

    always @(posedge clk) begin
        h1_sample        <= sample_hit;
        h1_desc          <= in_desc;
        h1_index_partial <= index_partial;
        h1_sig_partial   <= sig_partial;
    end

    // ------------------------------------------------------------------------
    // H2: final hashes
    // ------------------------------------------------------------------------

    wire [11:0] index_sum;
    wire [30:0] sig_sum;

    generate
        for (j = 0; j < 12; j = j + 1) begin : g_index_sum
            assign index_sum[j] = ^h1_index_partial[j*GROUPS +: GROUPS] ^ INDEX_OFFSET[j];
        end
        for (j = 0; j < 31; j = j + 1) begin : g_sig_sum
            assign sig_sum[j] = ^h1_sig_partial[j*GROUPS +: GROUPS] ^ SIG_OFFSET[j];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            h2_valid <= 1'b0;
        else
            h2_valid <= h1_valid;
    end

    always @(posedge clk) begin
        // SYN_ONLY keeps a selected descriptor's sample only if its SYN
        // flag (tcp_flags bit 1, descriptor bit 369) is set; the LFSR has
        // stepped for it all the same.
        h2_sample <= h1_sample & (~syn_only | h1_desc[369]);
        h2_desc   <= h1_desc;
        h2_index  <= index_sum;
        h2_sig    <= sig_sum;
    end

    assign busy = in_valid | h1_valid | h2_valid;

endmodule
