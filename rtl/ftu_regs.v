// ----------------------------------------------------------------------------
// ftu_regs.v  Register port crossing and register file
// ----------------------------------------------------------------------------

module ftu_regs (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        xreg_core_rst,
    input  wire        xreg_core_rst_late,
    output wire        age_en,
    output wire        sample_en,
    output wire        syn_only,
    output wire [4:0]  sample_shift,
    output wire [14:0] timeout,
    output wire [15:0] scan_interval,
    output wire        flush_start,
    input  wire        ready,
    input  wire        flush_busy,
    input  wire        idle,
    input  wire        core_on_pll_b,
    input  wire        desc_read,
    input  wire [1:0]  records_sent,
    input  wire [1:0]  samples_sent,
    input  wire [1:0]  sample_dropped
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [5:0]  WORD_ID            = 6'h00;
    localparam [5:0]  WORD_CONTROL       = 6'h01;
    localparam [5:0]  WORD_SAMPLE        = 6'h02;
    localparam [5:0]  WORD_TIMEOUT       = 6'h03;
    localparam [5:0]  WORD_SCAN_INTERVAL = 6'h04;
    localparam [5:0]  WORD_FLUSH         = 6'h05;
    localparam [5:0]  WORD_STATUS        = 6'h06;
    localparam [5:0]  WORD_DESC_COUNT    = 6'h08;
    localparam [5:0]  WORD_RECORD_COUNT  = 6'h09;
    localparam [5:0]  WORD_SAMPLE_COUNT  = 6'h0A;
    localparam [5:0]  WORD_SAMPLE_DROP   = 6'h0B;

    localparam [31:0] ID_VALUE           = 32'h4654_5501;
    localparam [15:0] SCAN_INTERVAL_INIT = 16'h0100;

    // Handshake toggles and held data that cross
    reg        request_toggle;
    reg        held_we;
    reg [5:0]  held_word;
    reg [15:0] held_wdata;
    reg        ack_toggle;
    reg [31:0] read_hold;

    // ------------------------------------------------------------------------
    // Register side (reg_clk)
    // ------------------------------------------------------------------------

    // The register side stays in reset until the core side of the crossing
    // has left its own reset, because the acknowledge toggle holds an old
    // value while the core clock is stopped.
    wire core_up;
    wire reg_hold;
    wire ack_seen;

    ftu_sync u_core_up_sync (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (~xreg_core_rst),
        .q   (core_up)
    );

    assign reg_hold = reg_rst | ~core_up;

    ftu_sync u_ack_sync (
        .clk (reg_clk),
        .rst (reg_hold),
        .d   (ack_toggle),
        .q   (ack_seen)
    );

    // Request capture and answer
    reg        busy;
    reg        ack_reg;
    reg [31:0] rdata_reg;
    wire       start;
    wire       done;

    assign start = reg_req & ~busy & ~ack_reg & ~reg_hold;
    assign done  = busy & (ack_seen == request_toggle);

    always @(posedge reg_clk) begin
        if (reg_hold) begin
            busy           <= 1'b0;
            request_toggle <= 1'b0;
            ack_reg        <= 1'b0;
        end
        else begin
            busy           <= start | (busy & ~done);
            request_toggle <= request_toggle ^ start;
            ack_reg        <= done;
        end
    end

    always @(posedge reg_clk) begin
        if (start) begin
            held_we    <= reg_we;
            held_word  <= reg_addr[7:2];
            held_wdata <= reg_wdata[15:0];
        end
    end

    always @(posedge reg_clk) begin
        if (done)
            rdata_reg <= read_hold;
    end

    // The acknowledge falls as soon as a reset asserts, so that no access is
    // seen to complete while either side is in reset.
    assign reg_ack   = ack_reg & ~reg_rst;
    assign reg_rdata = rdata_reg;

    // ------------------------------------------------------------------------
    // Core side (core_clk)
    // ------------------------------------------------------------------------

    // The core side of the crossing takes the reset through the copy whose
    // assertion is synchronized to the core clock, so that the request and
    // acknowledge toggles enter reset at one edge and serve never sees one
    // reset without the other. The request passes a third stage, so that a
    // request toggle that the register side resets after the assertion
    // reaches the comparison no earlier than that copy masks it.
    wire request_sync_q;
    reg  request_seen;
    wire on_pll_b;

    ftu_sync u_request_sync (
        .clk (core_clk),
        .rst (xreg_core_rst_late),
        .d   (request_toggle),
        .q   (request_sync_q)
    );

    always @(posedge core_clk) begin
        if (xreg_core_rst_late)
            request_seen <= 1'b0;
        else
            request_seen <= request_sync_q;
    end

    ftu_sync u_clock_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (core_on_pll_b),
        .q   (on_pll_b)
    );

    // A request is served only once the register file has left its reset
    // too, so a request held through a core reset meets the reset values.
    wire serve;
    wire write;

    assign serve = (request_seen != ack_toggle) & ~core_rst & ~xreg_core_rst_late;
    assign write = serve & held_we;

    always @(posedge core_clk) begin
        if (xreg_core_rst_late)
            ack_toggle <= 1'b0;
        else
            ack_toggle <= ack_toggle ^ serve;
    end

    // Configuration
    reg        age_en_reg;
    reg        sample_en_reg;
    reg        syn_only_reg;
    reg [4:0]  sample_shift_reg;
    reg [14:0] timeout_reg;
    reg [15:0] scan_interval_reg;
    reg        flush_start_reg;

    always @(posedge core_clk) begin
        if (core_rst) begin
            age_en_reg        <= 1'b0;
            sample_en_reg     <= 1'b0;
            syn_only_reg      <= 1'b0;
            sample_shift_reg  <= 5'd0;
            timeout_reg       <= 15'd0;
            scan_interval_reg <= SCAN_INTERVAL_INIT;
            flush_start_reg   <= 1'b0;
        end
        else begin
            if (write & (held_word == WORD_CONTROL)) begin
                age_en_reg    <= held_wdata[0];
                sample_en_reg <= held_wdata[1];
                syn_only_reg  <= held_wdata[2];
            end
            if (write & (held_word == WORD_SAMPLE))
                sample_shift_reg <= held_wdata[4:0];
            if (write & (held_word == WORD_TIMEOUT))
                timeout_reg <= held_wdata[14:0];
            if (write & (held_word == WORD_SCAN_INTERVAL))
                scan_interval_reg <= held_wdata[15:0];
            flush_start_reg <= write & (held_word == WORD_FLUSH) & held_wdata[0];
        end
    end

    // Counters
    reg [31:0] desc_count;
    reg [31:0] record_count;
    reg [31:0] sample_count;
    reg [31:0] sample_drop;

    always @(posedge core_clk) begin
        if (core_rst) begin
            desc_count   <= 32'd0;
            record_count <= 32'd0;
            sample_count <= 32'd0;
            sample_drop  <= 32'd0;
        end
        else begin
            desc_count   <= desc_count + {31'd0, desc_read};
            record_count <= record_count + {30'd0, records_sent};
            sample_count <= sample_count + {30'd0, samples_sent};
            sample_drop  <= sample_drop + {30'd0, sample_dropped};
        end
    end

    // Read data
    reg [31:0] read_data;

    always @(*) begin
        case (held_word)
            WORD_ID:            read_data = ID_VALUE;
            WORD_CONTROL:       read_data = {29'd0, syn_only_reg, sample_en_reg, age_en_reg};
            WORD_SAMPLE:        read_data = {27'd0, sample_shift_reg};
            WORD_TIMEOUT:       read_data = {17'd0, timeout_reg};
            WORD_SCAN_INTERVAL: read_data = {16'd0, scan_interval_reg};
            WORD_FLUSH:         read_data = {31'd0, flush_busy};
            WORD_STATUS:        read_data = {28'd0, on_pll_b, idle, flush_busy, ready};
            WORD_DESC_COUNT:    read_data = desc_count;
            WORD_RECORD_COUNT:  read_data = record_count;
            WORD_SAMPLE_COUNT:  read_data = sample_count;
            WORD_SAMPLE_DROP:   read_data = sample_drop;
            default:            read_data = 32'd0;
        endcase
    end

    always @(posedge core_clk) begin
        if (serve)
            read_hold <= read_data;
    end

    assign age_en        = age_en_reg;
    assign sample_en     = sample_en_reg;
    assign syn_only      = syn_only_reg;
    assign sample_shift  = sample_shift_reg;
    assign timeout       = timeout_reg;
    assign scan_interval = scan_interval_reg;
    assign flush_start   = flush_start_reg;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    assert property (@(posedge reg_clk) disable iff (reg_hold)
        reg_ack |=> !reg_ack);

    assert property (@(posedge reg_clk) disable iff (reg_hold)
        done |-> busy & !start);

    assert property (@(posedge core_clk) disable iff (xreg_core_rst_late)
        serve |=> !serve);

endmodule
