// ----------------------------------------------------------------------------
// ftu.v  Flow-telemetry unit top level
// ----------------------------------------------------------------------------

module ftu #(
    parameter BANKS = 4
) (
    input          desc_valid,
    output         desc_ready,
    input  [767:0] desc_data,
    output         exp_valid,
    input          exp_ready,
    output [511:0] exp_data,
    input          reg_req,
    input          reg_we,
    input  [7:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,
    input          pll_a,
    input          pll_b,
    input          clk_io,
    input          clk_reg,
    input          scan_clk,
    input          clk_sel,
    input          rst_core_n,
    input          rst_io_n,
    input          rst_reg_n,
    input          scan_mode,
    input          scan_en,
    // Taken by the scan chains that the layout stitches, so unused here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [47:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [47:0]  scan_out
);

    localparam BW = 12 - $clog2(BANKS);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // clocks and resets
    wire                 core_clk;
    wire                 io_clk;
    wire                 reg_clk;
    wire                 core_rst;
    wire                 xio_core_rst;
    wire                 xio_io_rst;
    wire                 xreg_core_rst;
    wire                 xio_core_rst_late;
    wire                 xreg_core_rst_late;
    wire                 xreg_reg_rst;
    wire                 core_on_pll_b;

    // ingress and hash
    wire                 read_allow;
    wire                 ingress_valid;
    wire [379:0]         ingress_desc;
    wire                 desc_read;
    wire                 ingress_empty;
    wire                 h2_valid;
    wire [11:0]          h2_index;
    wire [30:0]          h2_sig;
    wire [379:0]         h2_desc;
    wire                 h2_sample;
    wire [15:0]          now;
    wire                 hash_busy;

    // dispatch
    wire [BANKS-1:0]     upd_valid;
    wire [BW-1:0]        upd_bucket;
    wire [30:0]          upd_sig;
    wire [15:0]          upd_len;
    wire [15:0]          upd_last_seen;
    wire [7:0]           upd_flags;
    wire [BANKS*4-1:0]   queue_used;
    wire                 smp_valid;
    wire [422:0]         smp_data;
    wire                 dispatch_busy;

    // scanner
    wire [BANKS-1:0]     scan_valid;
    wire [1:0]           scan_kind;
    wire [BW-1:0]        scan_bucket;
    wire [BANKS-1:0]     scan_ready;
    wire [BANKS-1:0]     scan_idle;
    wire                 ready;
    wire                 flush_busy;

    // engines and export
    wire [BANKS-1:0]     rec_valid;
    wire [BANKS*142-1:0] rec_data;
    wire [BANKS-1:0]     rec_ready;
    wire [BANKS-1:0]     engine_idle;
    wire                 beat_valid;
    wire [511:0]         beat_data;
    wire                 beat_ready;
    wire [1:0]           records_sent;
    wire [1:0]           samples_sent;
    wire [1:0]           sample_dropped;

    // configuration and status
    wire                 age_en;
    wire                 sample_en;
    wire                 syn_only;
    wire [4:0]           sample_shift;
    wire [14:0]          timeout;
    wire [15:0]          scan_interval;
    wire                 flush_start;
    wire                 idle;

    // Driven by the chains stitched in the layout
    assign scan_out = 48'd0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    ftu_clocking u_clocking (
        .pll_a         (pll_a),
        .pll_b         (pll_b),
        .clk_io        (clk_io),
        .clk_reg       (clk_reg),
        .scan_clk      (scan_clk),
        .clk_sel       (clk_sel),
        .scan_mode     (scan_mode),
        .rst_core_n    (rst_core_n),
        .rst_io_n      (rst_io_n),
        .rst_reg_n     (rst_reg_n),
        .core_clk      (core_clk),
        .io_clk        (io_clk),
        .reg_clk       (reg_clk),
        .core_rst      (core_rst),
        .xio_core_rst  (xio_core_rst),
        .xio_io_rst    (xio_io_rst),
        .xreg_core_rst (xreg_core_rst),
        .xreg_reg_rst  (xreg_reg_rst),
        .xio_core_rst_late  (xio_core_rst_late),
        .xreg_core_rst_late (xreg_core_rst_late),
        .core_on_pll_b (core_on_pll_b)
    );

    // ------------------------------------------------------------------------
    // Descriptor path
    // ------------------------------------------------------------------------

    ftu_ingress u_ingress (
        .io_clk     (io_clk),
        .io_rst     (xio_io_rst),
        .desc_valid (desc_valid),
        .desc_data  (desc_data),
        .core_ready (ready),
        .desc_ready (desc_ready),
        .core_clk   (core_clk),
        .core_rst   (xio_core_rst),
        .read_allow (read_allow),
        .out_valid  (ingress_valid),
        .out_desc   (ingress_desc),
        .desc_read  (desc_read),
        .empty      (ingress_empty)
    );

    ftu_hash u_hash (
        .clk          (core_clk),
        .rst          (core_rst),
        .in_valid     (ingress_valid),
        .in_desc      (ingress_desc),
        .sample_en    (sample_en),
        .syn_only     (syn_only),
        .sample_shift (sample_shift),
        .h2_valid     (h2_valid),
        .h2_index     (h2_index),
        .h2_sig       (h2_sig),
        .h2_desc      (h2_desc),
        .h2_sample    (h2_sample),
        .now          (now),
        .busy         (hash_busy)
    );

    ftu_dispatch #(.BANKS(BANKS)) u_dispatch (
        .clk           (core_clk),
        .rst           (core_rst),
        .h2_valid      (h2_valid),
        .h2_index      (h2_index),
        .h2_sig        (h2_sig),
        .h2_desc       (h2_desc),
        .h2_sample     (h2_sample),
        .queue_used    (queue_used),
        .read_allow    (read_allow),
        .upd_valid     (upd_valid),
        .upd_bucket    (upd_bucket),
        .upd_sig       (upd_sig),
        .upd_len       (upd_len),
        .upd_last_seen (upd_last_seen),
        .upd_flags     (upd_flags),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .busy          (dispatch_busy)
    );

    // ------------------------------------------------------------------------
    // Update engines
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < BANKS; i = i + 1) begin : g_bank
            ftu_engine #(.BANKS(BANKS), .BANK_ID(i)) u_engine (
                .clk           (core_clk),
                .rst           (core_rst),
                .scan_en       (scan_en),
                .upd_valid     (upd_valid[i]),
                .upd_bucket    (upd_bucket),
                .upd_sig       (upd_sig),
                .upd_len       (upd_len),
                .upd_last_seen (upd_last_seen),
                .upd_flags     (upd_flags),
                .queue_used    (queue_used[i*4 +: 4]),
                .scan_valid    (scan_valid[i]),
                .scan_kind     (scan_kind),
                .scan_bucket   (scan_bucket),
                .scan_ready    (scan_ready[i]),
                .scan_idle     (scan_idle[i]),
                .now           (now),
                .timeout       (timeout),
                .age_en        (age_en),
                .rec_valid     (rec_valid[i]),
                .rec_data      (rec_data[i*142 +: 142]),
                .rec_ready     (rec_ready[i]),
                .idle          (engine_idle[i])
            );
        end
    endgenerate

    ftu_scanner #(.BANKS(BANKS)) u_scanner (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .age_en        (age_en),
        .scan_interval (scan_interval),
        .flush_start   (flush_start),
        .scan_ready    (scan_ready),
        .scan_idle     (scan_idle),
        .scan_valid    (scan_valid),
        .scan_kind     (scan_kind),
        .scan_bucket   (scan_bucket),
        .ready         (ready),
        .flush_busy    (flush_busy)
    );

    // ------------------------------------------------------------------------
    // Export path
    // ------------------------------------------------------------------------

    ftu_export #(.BANKS(BANKS)) u_export (
        .clk            (core_clk),
        .rst            (core_rst),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .rec_ready      (rec_ready),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_ready     (beat_ready),
        .records_sent   (records_sent),
        .samples_sent   (samples_sent),
        .sample_dropped (sample_dropped)
    );

    ftu_egress u_egress (
        .core_clk   (core_clk),
        .core_rst   (xio_core_rst),
        .core_rst_late (xio_core_rst_late),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_ready (beat_ready),
        .io_clk     (io_clk),
        .io_rst     (xio_io_rst),
        .exp_ready  (exp_ready),
        .exp_valid  (exp_valid),
        .exp_data   (exp_data)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    assign idle = ingress_empty & ~hash_busy & ~dispatch_busy & (&engine_idle);

    ftu_regs u_regs (
        .reg_clk        (reg_clk),
        .reg_rst        (xreg_reg_rst),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .xreg_core_rst  (xreg_core_rst),
        .xreg_core_rst_late (xreg_core_rst_late),
        .age_en         (age_en),
        .sample_en      (sample_en),
        .syn_only       (syn_only),
        .sample_shift   (sample_shift),
        .timeout        (timeout),
        .scan_interval  (scan_interval),
        .flush_start    (flush_start),
        .ready          (ready),
        .flush_busy     (flush_busy),
        .idle           (idle),
        .core_on_pll_b  (core_on_pll_b),
        .desc_read      (desc_read),
        .records_sent   (records_sent),
        .samples_sent   (samples_sent),
        .sample_dropped (sample_dropped)
    );

endmodule
