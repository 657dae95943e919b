// ----------------------------------------------------------------------------
// ftu_clocking.v  Clock muxes and reset synchronizers
// ----------------------------------------------------------------------------

module ftu_clocking (
    input  wire pll_a,
    input  wire pll_b,
    input  wire clk_io,
    input  wire clk_reg,
    input  wire scan_clk,
    input  wire clk_sel,
    input  wire scan_mode,
    input  wire rst_core_n,
    input  wire rst_io_n,
    input  wire rst_reg_n,
    output wire core_clk,
    output wire io_clk,
    output wire reg_clk,
    output wire core_rst,
    output wire xio_core_rst,
    output wire xio_io_rst,
    output wire xreg_core_rst,
    output wire xreg_reg_rst,
    output wire xio_core_rst_late,
    output wire xreg_core_rst_late,
    output wire core_on_pll_b
);

    localparam CORE_STRETCH = 16;
    localparam PORT_STRETCH = 2;

    // The mux flops are cleared only in functional mode, so the core clock
    // stops during a core reset there, while a capture in scan mode keeps its
    // clock whatever rst_core_n does.
    wire mux_clear;
    wire pll_clk;
    wire xio_rst_n;
    wire xreg_rst_n;

    assign mux_clear  = ~rst_core_n & ~scan_mode;
    assign xio_rst_n  = rst_io_n & rst_core_n;
    assign xreg_rst_n = rst_reg_n & rst_core_n;

    // Core clock
    ftu_clock_gfmux u_pll_mux (
        .clk0    (pll_a),
        .clk1    (pll_b),
        .select  (clk_sel),
        .clear   (mux_clear),
        .clk_out (pll_clk),
        .leg1_on (core_on_pll_b)
    );

    ftu_clock_gfmux u_scan_mux (
        .clk0    (pll_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clear   (mux_clear),
        .clk_out (core_clk),
        .leg1_on ()
    );

    // Port clocks
    ftu_clock_mux u_io_mux (
        .clk0    (clk_io),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (io_clk)
    );

    ftu_clock_mux u_reg_mux (
        .clk0    (clk_reg),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (reg_clk)
    );

    // Core resets
    ftu_reset_sync #(.STRETCH(CORE_STRETCH)) u_core_rst_sync (
        .clk         (core_clk),
        .rst_n_async (rst_core_n),
        .scan_mode   (scan_mode),
        .rst         (core_rst)
    );

    ftu_reset_sync #(.STRETCH(CORE_STRETCH)) u_xio_core_rst_sync (
        .clk         (core_clk),
        .rst_n_async (xio_rst_n),
        .scan_mode   (scan_mode),
        .rst         (xio_core_rst)
    );

    ftu_reset_sync #(.STRETCH(CORE_STRETCH)) u_xreg_core_rst_sync (
        .clk         (core_clk),
        .rst_n_async (xreg_rst_n),
        .scan_mode   (scan_mode),
        .rst         (xreg_core_rst)
    );

    // Copies of the two crossing resets on the core side whose assertion is
    // synchronized to the core clock. xio_core_rst and xreg_core_rst assert
    // at any point of a core cycle, so logic outside their reset that
    // combined them could take the assertion at different edges; the export
    // handshake and the core side of the register crossing take these
    // copies instead, which every flop sees at one edge. Their release
    // follows that of the raw reset by two core edges.
    ftu_sync u_xio_core_rst_late (
        .clk (core_clk),
        .rst (1'b0),
        .d   (xio_core_rst),
        .q   (xio_core_rst_late)
    );

    ftu_sync u_xreg_core_rst_late (
        .clk (core_clk),
        .rst (1'b0),
        .d   (xreg_core_rst),
        .q   (xreg_core_rst_late)
    );

    // Port resets
    ftu_reset_sync #(.STRETCH(PORT_STRETCH)) u_xio_io_rst_sync (
        .clk         (io_clk),
        .rst_n_async (xio_rst_n),
        .scan_mode   (scan_mode),
        .rst         (xio_io_rst)
    );

    ftu_reset_sync #(.STRETCH(PORT_STRETCH)) u_xreg_reg_rst_sync (
        .clk         (reg_clk),
        .rst_n_async (xreg_rst_n),
        .scan_mode   (scan_mode),
        .rst         (xreg_reg_rst)
    );

endmodule
