// ----------------------------------------------------------------------------
// ftu_clock_mux.v  Static-select clock mux from kit cells
// ----------------------------------------------------------------------------

module ftu_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    INVx1_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_L u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
