// ----------------------------------------------------------------------------
// ftu_scan_tb.sv  Scan shift through every chain and a capture in reset
// ----------------------------------------------------------------------------

module ftu_scan_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real SCAN_PERIOD = 10.0;
  localparam real SAMPLE_AT   = 9.0;
  localparam int  WARM_UP     = 8;
  localparam int  CHAIN_LIMIT = 600;
  localparam int  RUN_LONGEST = 40;
  localparam int  UNLOAD      = 100;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic          pll_a;
  logic          pll_b;
  logic          clk_io;
  logic          clk_reg;
  logic          scan_clk;
  logic          clk_sel;
  logic          rst_core_n;
  logic          rst_io_n;
  logic          rst_reg_n;
  logic          scan_mode;
  logic          scan_en;
  logic [47:0]   scan_in;
  wire  [47:0]   scan_out;
  logic          desc_valid;
  wire           desc_ready;
  logic [767:0]  desc_data;
  wire           exp_valid;
  logic          exp_ready;
  wire  [511:0]  exp_data;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  ftu dut (
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_data   (exp_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pll_a      (pll_a),
    .pll_b      (pll_b),
    .clk_io     (clk_io),
    .clk_reg    (clk_reg),
    .scan_clk   (scan_clk),
    .clk_sel    (clk_sel),
    .rst_core_n (rst_core_n),
    .rst_io_n   (rst_io_n),
    .rst_reg_n  (rst_reg_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chains traced from the netlist: length, inversion and every scan flop
  `include "gatesim_chains.svh"

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  string       sdf_file;
  string       corner;
  string       label;
  int unsigned seed;
  int          failures;

  // Stream of bits shifted into each chain, one a shift
  localparam int STREAM = 2 * LONGEST + 4;
  bit          stream        [CHAINS][STREAM];
  int          shifts;

  int          shift_errors  [CHAINS];
  int          shift_checked [CHAINS];
  int          capture_changed [CHAINS];
  int          capture_unknown [CHAINS];
  bit          capture_window;
  realtime     capture_time;
  realtime     arrival_first;
  realtime     arrival_last;
  int          capture_edges [CHAINED_FLOPS];

  // Each scan flop counts its clock edges in the capture, and the first
  // and last of them give the spread of scan_clk over the chains.
  task automatic flop_edge(input int k);
    realtime arrival;
    if (!capture_window)
      return;
    capture_edges[k]++;
    arrival = $realtime - capture_time;
    if (arrival < arrival_first)
      arrival_first = arrival;
    if (arrival > arrival_last)
      arrival_last = arrival;
  endtask

  for (genvar k = 0; k < CHAINED_FLOPS; k++) begin : g_flop
    always @(posedge flop_clock[k])
      flop_edge(k);
  end

  // --------------------------------------------------------------------------
  // Shift cycle
  // --------------------------------------------------------------------------

  // One scan_clk period from a rising edge: inputs change at the falling
  // edge, far from both clock edges, and the output is read just before the
  // next rising edge, after the clock tree and the chain's last flop.
  task automatic cycle(input bit shift_enable, input bit core_reset_n, input logic [47:0] data,
                       output logic [47:0] seen);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk   = 1'b0;
    scan_en    = shift_enable;
    rst_core_n = core_reset_n;
    scan_in    = data;
    #(SAMPLE_AT - SCAN_PERIOD / 2.0);
    seen = scan_out;
    #(SCAN_PERIOD - SAMPLE_AT);
  endtask

  function automatic logic [47:0] stream_bits(input int index);
    logic [47:0] bits;
    for (int i = 0; i < CHAINS; i++)
      bits[i] = stream[i][index];
    return bits;
  endfunction

  // After n shifts a chain of length L shows the bit shifted in at n - L,
  // through every inversion on the way.
  function automatic bit expected(input int chain, input int after_shifts);
    return stream[chain][after_shifts - chain_length[chain]] ^ chain_inverts[chain];
  endfunction

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic void measure(input string name, input int value, input string unit,
                                  input int limit, input bit pass);
    $display("MEASURE scan_%s_%s %0d %s %0d %s", corner, name, value, unit, limit, pass ? "PASS" : "FAIL");
    if (!pass)
      failures++;
  endfunction

  task automatic report();
    int failing_chains;
    int unchecked_chains;
    int unclocked;
    int changed;
    int unknown;
    int shown;
    $display("INFO netlist and delays: %s", label);
    for (int i = 0; i < CHAINS; i++) begin
      $display("INFO chain %2d length %3d inverts %0d  shift bits checked %4d errors %4d  capture changed %3d unknown %3d",
               i, chain_length[i], chain_inverts[i], shift_checked[i], shift_errors[i],
               capture_changed[i], capture_unknown[i]);
      if (shift_errors[i] > 0)
        failing_chains++;
      if (shift_checked[i] < chain_length[i])
        unchecked_chains++;
      changed += capture_changed[i];
      unknown += capture_unknown[i];
    end
    for (int k = 0; k < CHAINED_FLOPS; k++) begin
      if (capture_edges[k] != 1) begin
        unclocked++;
        if (shown < 10) begin
          $display("INFO %0d clock edges in the capture at %s (chain %0d, flop %0d)",
                   capture_edges[k], flop_name[k], flop_chain[k], flop_position[k]);
          shown++;
        end
      end
    end

    measure("chains_failing",         failing_chains,              "chains", 0, failing_chains == 0);
    measure("chains_unchecked",       unchecked_chains,            "chains", 0, unchecked_chains == 0);
    measure("flops_unchained",        SCAN_FLOPS - CHAINED_FLOPS,  "flops",  0, SCAN_FLOPS == CHAINED_FLOPS);
    measure("longest_chain",          LONGEST,                     "flops",  CHAIN_LIMIT, LONGEST <= CHAIN_LIMIT);
    measure("capture_not_one_edge",   unclocked,                   "flops",  0, unclocked == 0);
    measure("capture_changed",        changed,                     "bits",   1, changed >= 1);
    measure("clock_insertion_min",    int'(arrival_first * 1000.0), "ps",   1, arrival_first * 1000.0 >= 1.0);
    $display("INFO scan_clk reaches the scan flops from %.1f to %.1f ps after the pin",
             arrival_first * 1000.0, arrival_last * 1000.0);
    $display("INFO capture in reset: %0d bits changed, %0d unknown, of the %0d flops nearest each scan output",
             changed, unknown, UNLOAD);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The simulator goes on without delays when the SDF is missing
  function automatic bit sdf_readable(input string file_name);
    int handle;
    handle = $fopen(file_name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  initial begin : watchdog
    #((WARM_UP + 2 * LONGEST + UNLOAD + 100) * SCAN_PERIOD * 1ns + 200ns);
    $display("BENCH FAIL: time-out at %.1f ns", $realtime);
    $finish;
  end

  initial begin : main
    logic [47:0] seen;

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("BENCH FAIL: no SDF given (+sdf=FILE)");
      $finish;
    end
    if (!sdf_readable(sdf_file)) begin
      $display("BENCH FAIL: SDF %s cannot be read", sdf_file);
      $finish;
    end
    if (!$value$plusargs("corner=%s", corner))
      corner = "ss";
    if (!$value$plusargs("label=%s", label))
      label = sdf_file;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $sdf_annotate(sdf_file, dut, , , "MAXIMUM");

    // Runs of random length keep most flops steady from one shift to the
    // next, which shortens the simulation several times over, while every
    // run edge still shows a chain one flop too long or too short.
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      bit value;
      int run;
      value = $urandom_range(1, 0);
      run   = 0;
      for (int n = 0; n < STREAM; n++) begin
        if (run == 0) begin
          value = ~value;
          run   = $urandom_range(RUN_LONGEST, 1);
        end
        stream[i][n] = value;
        run--;
      end
    end

    // Scan entry with both PLLs stopped: the core reset clears the clock mux
    // flops while scan_mode is low, then scan_mode rises, then the resets end.
    pll_a      = 1'b0;
    pll_b      = 1'b0;
    clk_io     = 1'b0;
    clk_reg    = 1'b0;
    scan_clk   = 1'b0;
    clk_sel    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b0;
    rst_io_n   = 1'b0;
    rst_reg_n  = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    exp_ready  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    #20ns;
    scan_mode  = 1'b1;
    #20ns;
    rst_core_n = 1'b1;
    rst_io_n   = 1'b1;
    rst_reg_n  = 1'b1;
    #10ns;

    // Scan clock mux takes its leg. The first stream bit goes on at the last
    // falling edge, half a period ahead of the edge that shifts it in: set
    // at that edge itself, it raced the clock tree and was lost once the
    // routed wires delayed scan_in.
    for (int n = 0; n < WARM_UP; n++)
      cycle(1'b1, 1'b1, n == WARM_UP - 1 ? stream_bits(0) : '0, seen);

    // Shift, every output bit compared once the chain holds known bits. The
    // last shift leaves scan_en and rst_core_n low for the capture edge.
    for (shifts = 0; shifts < 2 * LONGEST; shifts++) begin
      if (shifts == 2 * LONGEST - 1)
        cycle(1'b0, 1'b0, stream_bits(shifts + 1), seen);
      else
        cycle(1'b1, 1'b1, stream_bits(shifts + 1), seen);
      for (int i = 0; i < CHAINS; i++) begin
        if (shifts + 1 >= chain_length[i]) begin
          shift_checked[i]++;
          if (seen[i] !== expected(i, shifts + 1)) begin
            if (shift_errors[i] < 3)
              $display("INFO chain %0d after %0d shifts: scan_out %b, expected %b",
                       i, shifts + 1, seen[i], expected(i, shifts + 1));
            shift_errors[i]++;
          end
        end
      end
    end

    // Capture with the core in reset, every scan flop counting its edges
    arrival_first  = 1.0e6;
    arrival_last   = 0.0;
    capture_time   = $realtime;
    capture_window = 1'b1;
    cycle(1'b1, 1'b1, '0, seen);
    capture_window = 1'b0;

    // Unload of the flops nearest each scan output, compared with what the
    // chains would show had the capture edge been one more shift
    for (int m = 0; m < UNLOAD; m++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (m < chain_length[i]) begin
          if (seen[i] !== 1'b0 && seen[i] !== 1'b1)
            capture_unknown[i]++;
          else if (seen[i] !== expected(i, shifts + 1 + m))
            capture_changed[i]++;
        end
      end
      cycle(1'b1, 1'b1, '0, seen);
    end

    report();
    $finish;
  end

endmodule
