// ----------------------------------------------------------------------------
// ftu_clock_gfmux.v  Glitch-free clock mux from two gated legs
// ----------------------------------------------------------------------------

module ftu_clock_gfmux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    input  wire clear,
    output wire clk_out,
    output wire leg1_on
);

    // Each leg has four unscanned flops on its own clock. The first two
    // sample the request twice, the third drives the gate enable, and the
    // fourth reports the leg off only after the gate's latch has closed, so
    // the other leg cannot start while a last pulse is still high. The flop
    // has only an inverted output, so the stages alternate in polarity and
    // are cleared by preset or clear.
    wire clear_n;
    wire leg0_request;
    wire leg1_request;
    wire leg0_sync_qn;
    wire leg1_sync_qn;
    wire leg0_confirm_qn;
    wire leg1_confirm_qn;
    wire leg0_enable_qn;
    wire leg1_enable_qn;
    wire leg0_on;
    wire leg0_busy;
    wire leg1_busy;
    wire leg0_gated;
    wire leg1_gated;
    wire merged_n;

    assign clear_n = ~clear;

    // Leg requests. A leg requests only while every stage of the other leg
    // is clear, and opens only if its request still holds one cycle after
    // the first sample. A select that changes back in mid-switch can then
    // start both legs' synchronizers within a clock-to-output time of each
    // other, but each leg's second sample sees the other leg busy, so both
    // drop and the leg that select names starts again alone.
    assign leg0_busy    = leg0_sync_qn | leg0_confirm_qn | ~leg0_enable_qn | leg0_on;
    assign leg1_busy    = leg1_sync_qn | leg1_confirm_qn | ~leg1_enable_qn | leg1_on;
    assign leg0_request = ~select & ~leg1_busy;
    assign leg1_request =  select & ~leg0_busy;

    // Leg 0 flops
    DFFASRHQNx1_ASAP7_75t_L u_leg0_sync (
        .CLK    (clk0),
        .D      (~leg0_request),
        .SETN   (clear_n),
        .RESETN (1'b1),
        .QN     (leg0_sync_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_leg0_confirm (
        .CLK    (clk0),
        .D      (~(leg0_sync_qn & leg0_request)),
        .SETN   (clear_n),
        .RESETN (1'b1),
        .QN     (leg0_confirm_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_leg0_enable (
        .CLK    (clk0),
        .D      (leg0_confirm_qn),
        .SETN   (1'b1),
        .RESETN (clear_n),
        .QN     (leg0_enable_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_leg0_on (
        .CLK    (clk0),
        .D      (leg0_enable_qn),
        .SETN   (clear_n),
        .RESETN (1'b1),
        .QN     (leg0_on)
    );

    // Leg 1 flops
    DFFASRHQNx1_ASAP7_75t_L u_leg1_sync (
        .CLK    (clk1),
        .D      (~leg1_request),
        .SETN   (clear_n),
        .RESETN (1'b1),
        .QN     (leg1_sync_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_leg1_confirm (
        .CLK    (clk1),
        .D      (~(leg1_sync_qn & leg1_request)),
        .SETN   (clear_n),
        .RESETN (1'b1),
        .QN     (leg1_confirm_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_leg1_enable (
        .CLK    (clk1),
        .D      (leg1_confirm_qn),
        .SETN   (1'b1),
        .RESETN (clear_n),
        .QN     (leg1_enable_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_leg1_on (
        .CLK    (clk1),
        .D      (leg1_enable_qn),
        .SETN   (clear_n),
        .RESETN (1'b1),
        .QN     (leg1_on)
    );

    // Gated legs
    ICGx2_ASAP7_75t_L u_leg0_gate (
        .CLK  (clk0),
        .ENA  (~leg0_enable_qn),
        .SE   (1'b0),
        .GCLK (leg0_gated)
    );

    ICGx2_ASAP7_75t_L u_leg1_gate (
        .CLK  (clk1),
        .ENA  (~leg1_enable_qn),
        .SE   (1'b0),
        .GCLK (leg1_gated)
    );

    // Output OR as NOR and inverter. An OR2 cell lengthens the high phase by
    // about 4 ps at SS, more than a whole pll_a pulse can spare, while this
    // inverting pair nearly cancels the gate's own rise and fall difference.
    NOR2x1p5_ASAP7_75t_L u_merge (
        .A (leg0_gated),
        .B (leg1_gated),
        .Y (merged_n)
    );

    INVx3_ASAP7_75t_L u_out (
        .A (merged_n),
        .Y (clk_out)
    );

endmodule
