// ----------------------------------------------------------------------------
// ftu_scanner.v  Bucket sweeps for clear, aging and flush
// ----------------------------------------------------------------------------

module ftu_scanner #(
    parameter BANKS = 8
) (
    input                              clk,
    input                              rst,
    input                              scan_en,
    input                              age_en,
    input      [15:0]                  scan_interval,
    input                              flush_start,
    input      [BANKS-1:0]             scan_ready,
    input      [BANKS-1:0]             scan_idle,
    output     [BANKS-1:0]             scan_valid,
    output reg [1:0]                   scan_kind,
    output reg [11-$clog2(BANKS):0]    scan_bucket,
    output reg                         ready,
    output reg                         flush_busy
);

    localparam BW = 12 - $clog2(BANKS);

    localparam [1:0] KIND_AGE   = 2'd0;
    localparam [1:0] KIND_FLUSH = 2'd1;
    localparam [1:0] KIND_CLEAR = 2'd2;

    localparam [1:0] STATE_SWEEP = 2'd0;
    localparam [1:0] STATE_DRAIN = 2'd1;
    localparam [1:0] STATE_AGE   = 2'd2;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg  [1:0]       state;
    reg  [BANKS-1:0] pending;
    wire             gated_clk;
    wire             clock_enable;

    // The state only moves in a sweep, with a step outstanding, while aging
    // runs or when a flush is asked for.
    assign clock_enable = rst | ~ready | flush_busy | (|pending) | age_en | flush_start;

    ftu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    reg  [15:0]   timer;
    reg           restart;
    wire          step_done  = ~|pending;
    wire [BW-1:0] address    = restart ? {BW{1'b0}} : scan_bucket + 1'b1;
    wire          last_step  = &address;
    wire          all_idle   = &scan_idle;
    wire          flush_take = flush_start & ready & ~flush_busy;
    wire          age_step   = (state == STATE_AGE) & age_en & ~flush_take & (timer == 16'd0) & step_done;
    wire          full_step  = (state == STATE_SWEEP) & step_done;
    wire          issue      = age_step | full_step;
    wire [15:0]   interval   = (scan_interval < 16'd2) ? 16'd2 : scan_interval;
    wire [1:0]    step_kind  = ~ready ? KIND_CLEAR : flush_busy ? KIND_FLUSH : KIND_AGE;

    assign scan_valid = pending;

    always @(posedge gated_clk) begin
        if (rst)
            pending <= {BANKS{1'b0}};
        else if (issue)
            pending <= {BANKS{1'b1}};
        else
            pending <= pending & ~scan_ready;
    end

    always @(posedge gated_clk) begin
        if (issue)
            scan_bucket <= address;
    end

    always @(posedge gated_clk) begin
        if (rst)
            scan_kind <= KIND_CLEAR;
        else if (issue)
            scan_kind <= step_kind;
    end

    always @(posedge gated_clk) begin
        if (rst)
            timer <= 16'd0;
        else if (age_step)
            timer <= interval - 1'b1;
        else if (age_en & (timer != 16'd0))
            timer <= timer - 1'b1;
    end

    // ------------------------------------------------------------------------
    // Sweep control
    // ------------------------------------------------------------------------

    // A flush waits for the step in flight, then starts from address 0, and
    // the aging sweep starts again from 0 after it.
    always @(posedge gated_clk) begin
        if (rst) begin
            state      <= STATE_SWEEP;
            restart    <= 1'b1;
            ready      <= 1'b0;
            flush_busy <= 1'b0;
        end
        else begin
            if (issue)
                restart <= 1'b0;

            case (state)
                STATE_SWEEP: begin
                    if (full_step & last_step)
                        state <= STATE_DRAIN;
                end
                STATE_DRAIN: begin
                    if (step_done & all_idle) begin
                        state      <= STATE_AGE;
                        restart    <= 1'b1;
                        ready      <= 1'b1;
                        flush_busy <= 1'b0;
                    end
                end
                default: begin
                    if (flush_take) begin
                        state      <= STATE_SWEEP;
                        restart    <= 1'b1;
                        flush_busy <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    kind_legal     : assert property (@(posedge clk) disable iff (rst) scan_kind != 2'd3);
    clear_before   : assert property (@(posedge clk) disable iff (rst) |pending & ~ready |-> scan_kind == KIND_CLEAR);
    flush_in_sweep : assert property (@(posedge clk) disable iff (rst) flush_busy |-> ready);

endmodule
