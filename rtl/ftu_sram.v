// ----------------------------------------------------------------------------
// ftu_sram.v  Bucket SRAM wrapper, 256 words of 128 bits, with its clock gate
// ----------------------------------------------------------------------------

// The macro's clock runs only in the cycles that read or write it. Its view
// charges energy on every clock edge whatever the chip enable, so an ungated
// macro takes its full clock power in every cycle; gated, it takes it only
// in its access cycles (about one in seven on the sign-off workload). The
// gate's enable is the macro's chip enable, which is also kept on the macro,
// so that the macro does the same in each cycle as without the gate. The
// test enable opens the gate in scan shift, as on the engine's gate.

module ftu_sram (
    input          clk,
    input          enable,
    input          test_enable,
    input          write,
    input  [7:0]   address,
    input  [127:0] write_data,
    output [127:0] read_data
);

    wire gated_clk;

    ftu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (gated_clk),
        .ce_in   (enable)
    );

endmodule
