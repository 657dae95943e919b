// ----------------------------------------------------------------------------
// ftu_reset_sync.v  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module ftu_reset_sync #(
    parameter STRETCH = 2
) (
    input  wire clk,
    input  wire rst_n_async,
    input  wire scan_mode,
    output wire rst
);

    // The flop has only an inverted output, so the stages alternate between
    // preset and clear and no inverter sits between them. At an even stage
    // QN is high in reset, at an odd stage QN is low in reset.
    wire [STRETCH-1:0] stage_qn;
    wire               sync_rst;

    genvar k;
    generate
        for (k = 0; k < STRETCH; k = k + 1) begin : g_stage
            wire d;

            if (k == 0) begin : g_first
                assign d = 1'b1;
            end
            else begin : g_next
                assign d = stage_qn[k-1];
            end

            if (k % 2 == 0) begin : g_even
                DFFASRHQNx1_ASAP7_75t_L u_flop (
                    .CLK    (clk),
                    .D      (d),
                    .SETN   (1'b1),
                    .RESETN (rst_n_async),
                    .QN     (stage_qn[k])
                );
            end
            else begin : g_odd
                DFFASRHQNx1_ASAP7_75t_L u_flop (
                    .CLK    (clk),
                    .D      (d),
                    .SETN   (rst_n_async),
                    .RESETN (1'b1),
                    .QN     (stage_qn[k])
                );
            end
        end
    endgenerate

    generate
        if ((STRETCH - 1) % 2 == 0) begin : g_last_even
            assign sync_rst = stage_qn[STRETCH-1];
        end
        else begin : g_last_odd
            assign sync_rst = ~stage_qn[STRETCH-1];
        end
    endgenerate

    // Scan bypass
    assign rst = scan_mode ? ~rst_n_async : sync_rst;

endmodule
