// ----------------------------------------------------------------------------
// ftu_sram_access_probe.sv  SRAM enable counts by access kind
// ----------------------------------------------------------------------------

// Bound into every update engine for the SRAM clock-gating estimate. At each
// rising edge of the engine's core clock it takes each macro's enable as the
// macro sees it, before the edge, and counts the cycle by access kind. The
// window is +probe_from_ns to +probe_to_ns (default the whole run). The
// macros' enables are compared with the access kinds in every cycle, so an
// enable that no kind explains is counted as a mismatch.
module ftu_sram_access_probe #(
    parameter MACROS     = 4,
    parameter MACRO_BITS = 2
) (
    input wire                  clk,
    input wire                  rst,
    input wire [3:0]            enable,
    input wire                  read_needed,
    input wire [MACRO_BITS-1:0] read_macro,
    input wire                  issue_scan,
    input wire                  apply_valid,
    input wire                  apply_scan,
    input wire [1:0]            apply_kind,
    input wire                  write_valid,
    input wire [MACRO_BITS-1:0] write_macro,
    input wire                  write_scan
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam [1:0] KIND_CLEAR = 2'd2;

    // Window
    string scope;
    real from_ns;
    real to_ns;

    initial
        scope = $sformatf("%m");

    initial begin
        if (MACROS != 4)
            $fatal(1, "PROBE %m: %0d macros an engine, the probe takes 4", MACROS);
        if (!$value$plusargs("probe_from_ns=%f", from_ns))
            from_ns = 0.0;
        if (!$value$plusargs("probe_to_ns=%f", to_ns))
            to_ns = 1.0e30;
    end

    // Counts
    longint cycles;
    longint reset_cycles;
    longint first_ns_x1000;
    longint last_ns_x1000;
    longint enabled      [0:3];
    longint update_reads [0:3];
    longint scan_reads   [0:3];
    longint update_writes[0:3];
    longint scan_writes  [0:3];
    longint clear_writes [0:3];
    longint reset_enabled[0:3];
    longint mismatches   [0:3];
    longint pair_enabled [0:1];
    longint both_in_pair [0:1];
    real    high_ns      [0:3];
    real    rose_ns      [0:3];

    initial begin
        cycles         = 0;
        reset_cycles   = 0;
        first_ns_x1000 = -1;
        last_ns_x1000  = -1;
        for (int m = 0; m < 4; m++) begin
            enabled[m]       = 0;
            update_reads[m]  = 0;
            scan_reads[m]    = 0;
            update_writes[m] = 0;
            scan_writes[m]   = 0;
            clear_writes[m]  = 0;
            reset_enabled[m] = 0;
            mismatches[m]    = 0;
            high_ns[m]       = 0.0;
            rose_ns[m]       = 0.0;
        end
        for (int p = 0; p < 2; p++) begin
            pair_enabled[p] = 0;
            both_in_pair[p] = 0;
        end
    end

    function automatic real clip(input real time_ns);
        return time_ns < from_ns ? from_ns : (time_ns > to_ns ? to_ns : time_ns);
    endfunction

    // Cycle counts at each edge
    always @(posedge clk) begin
        if ($realtime > from_ns && $realtime <= to_ns) begin
            cycles++;
            if (first_ns_x1000 < 0)
                first_ns_x1000 = longint'($realtime * 1000.0);
            last_ns_x1000 = longint'($realtime * 1000.0);
            if (rst === 1'b1)
                reset_cycles++;
            for (int m = 0; m < 4; m++) begin
                bit reads;
                bit writes;
                reads  = read_needed === 1'b1 && read_macro == m[MACRO_BITS-1:0];
                writes = write_valid === 1'b1 && write_macro == m[MACRO_BITS-1:0];
                if (enable[m] !== (reads || writes))
                    mismatches[m]++;
                if (enable[m] === 1'b1) begin
                    enabled[m]++;
                    if (rst === 1'b1)
                        reset_enabled[m]++;
                    if (reads && issue_scan)
                        scan_reads[m]++;
                    else if (reads)
                        update_reads[m]++;
                    if (writes && write_scan && clear_in_write)
                        clear_writes[m]++;
                    else if (writes && write_scan)
                        scan_writes[m]++;
                    else if (writes)
                        update_writes[m]++;
                end
            end
            for (int p = 0; p < 2; p++) begin
                if (enable[2 * p] === 1'b1 || enable[2 * p + 1] === 1'b1)
                    pair_enabled[p]++;
                if (enable[2 * p] === 1'b1 && enable[2 * p + 1] === 1'b1)
                    both_in_pair[p]++;
            end
        end
    end

    // CLEAR writes. The write stage keeps no kind, so the probe carries the
    // apply stage's one edge on, as the engine does with write_valid.
    logic clear_in_write;

    always @(posedge clk) begin
        clear_in_write <= apply_valid === 1'b1 && apply_scan === 1'b1 && apply_kind == KIND_CLEAR;
    end

    // Time-weighted high fraction, as a static probability
    for (genvar g = 0; g < 4; g++) begin : g_time
        always @(enable[g]) begin
            if (enable[g] === 1'b1)
                rose_ns[g] = $realtime;
            else
                high_ns[g] += clip($realtime) - clip(rose_ns[g]);
        end
    end

    final begin
        real end_ns;
        end_ns = $realtime;
        for (int m = 0; m < 4; m++)
            if (enable[m] === 1'b1)
                high_ns[m] += clip(end_ns) - clip(rose_ns[m]);
        $display("PROBE window %s from_ns %.3f to_ns %.3f first_edge_ns %.3f last_edge_ns %.3f cycles %0d reset_cycles %0d",
                 scope, from_ns, end_ns < to_ns ? end_ns : to_ns, first_ns_x1000 / 1000.0, last_ns_x1000 / 1000.0,
                 cycles, reset_cycles);
        for (int m = 0; m < 4; m++)
            $display("PROBE macro %s %0d enabled %0d update_reads %0d scan_reads %0d update_writes %0d scan_writes %0d clear_writes %0d reset_enabled %0d mismatches %0d high_ns %.3f",
                     scope, m, enabled[m], update_reads[m], scan_reads[m], update_writes[m], scan_writes[m], clear_writes[m],
                     reset_enabled[m], mismatches[m], high_ns[m]);
        for (int p = 0; p < 2; p++)
            $display("PROBE pair %s %0d enabled %0d both %0d", scope, p, pair_enabled[p], both_in_pair[p]);
    end

endmodule

bind ftu_engine ftu_sram_access_probe #(
    .MACROS     (MACROS),
    .MACRO_BITS (MACRO_BITS)
) u_sram_access_probe (
    .clk         (clk),
    .rst         (rst),
    .enable      ({g_macro[3].enable, g_macro[2].enable, g_macro[1].enable, g_macro[0].enable}),
    .read_needed (read_needed),
    .read_macro  (read_macro),
    .issue_scan  (issue_scan),
    .apply_valid (apply_valid),
    .apply_scan  (apply_scan),
    .apply_kind  (apply_kind),
    .write_valid (write_valid),
    .write_macro (write_macro),
    .write_scan  (write_scan)
);
