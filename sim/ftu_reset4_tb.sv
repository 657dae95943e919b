// ----------------------------------------------------------------------------
// ftu_reset4_tb.sv  Control outputs known after minimum resets, four-state
// ----------------------------------------------------------------------------

module ftu_reset4_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths and clock half periods, ns
  localparam real CORE_RESET   = 5.0;
  localparam real IO_RESET     = 4.0;
  localparam real REG_RESET    = 20.0;
  localparam real PLL_A_HALF   = 0.37035;
  localparam real PLL_B_HALF   = 0.625;
  localparam real IO_HALF      = 0.5;
  localparam real REG_HALF     = 2.5;

  localparam int  READY_LIMIT  = 6000;
  localparam int  TRAFFIC      = 300;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_SAMPLE  = 8'h08;
  localparam logic [7:0] ADDR_STATUS  = 8'h18;
  localparam logic [7:0] ADDR_DESCS   = 8'h20;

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

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  string       label;
  int unsigned seed;
  int          failures;
  bit          watch_io;
  bit          watch_reg;
  realtime     first_unknown [3];
  int          unknowns      [3];
  int          samples       [3];
  int          beats_sent;
  int          beats_taken;
  int          accesses;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Every clock is unknown at power-up and starts a little later
  initial begin
    pll_a = 1'bx;
    #0.3;
    forever begin
      pll_a = 1'b1;
      #PLL_A_HALF;
      pll_a = 1'b0;
      #PLL_A_HALF;
    end
  end

  initial begin
    pll_b = 1'bx;
    #0.7;
    forever begin
      pll_b = 1'b1;
      #PLL_B_HALF;
      pll_b = 1'b0;
      #PLL_B_HALF;
    end
  end

  initial begin
    clk_io = 1'bx;
    #0.45;
    forever begin
      clk_io = 1'b1;
      #IO_HALF;
      clk_io = 1'b0;
      #IO_HALF;
    end
  end

  initial begin
    clk_reg = 1'bx;
    #1.1;
    forever begin
      clk_reg = 1'b1;
      #REG_HALF;
      clk_reg = 1'b0;
      #REG_HALF;
    end
  end

  // --------------------------------------------------------------------------
  // Watch of the control outputs
  // --------------------------------------------------------------------------

  // Each output is judged at both edges of its clock and one picosecond
  // after any change of its own.
  function automatic void judge(input int index, input logic value, input bit watched);
    if (!watched)
      return;
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns[index] == 0)
        first_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  always @(clk_io) begin
    judge(0, desc_ready, watch_io);
    judge(1, exp_valid, watch_io);
  end

  always @(clk_reg)
    judge(2, reg_ack, watch_reg);

  always @(desc_ready) #0.001 judge(0, desc_ready, watch_io);
  always @(exp_valid)  #0.001 judge(1, exp_valid, watch_io);
  always @(reg_ack)    #0.001 judge(2, reg_ack, watch_reg);

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  function automatic logic [383:0] descriptor(input bit present);
    logic [383:0] slot;
    for (int w = 0; w < 12; w++)
      slot[w*32 +: 32] = $urandom();
    slot[351:320] = 32'h0001_0000 + $rtoi($realtime);
    slot[367:352] = 16'($urandom_range(1500, 64));
    slot[383]     = present;
    return slot;
  endfunction

  // Descriptor source and export sink, active from the first ready on
  initial begin : source
    desc_valid = 1'b0;
    desc_data  = '0;
    exp_ready  = 1'b0;
    forever begin
      @(posedge clk_io);
      if (desc_valid && desc_ready === 1'b1)
        beats_sent++;
      if (exp_valid === 1'b1 && exp_ready)
        beats_taken++;
      #0.1;
      if (watch_io) begin
        if (!desc_valid || desc_ready === 1'b1) begin
          desc_valid = $urandom_range(3, 0) != 0;
          desc_data  = {descriptor($urandom_range(1, 0)), descriptor(1'b1)};
        end
        exp_ready = $urandom_range(3, 0) != 0;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    #0.1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    if (waited >= 200) begin
      $display("BENCH FAIL: register access to %02h not acknowledged", addr);
      failures++;
    end
    accesses++;
  endtask

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic void measure(input string name, input int index);
    bit pass;
    pass = unknowns[index] == 0 && samples[index] > 0;
    $display("MEASURE reset4_%s_unknown %0d samples 0 %s", name, unknowns[index], pass ? "PASS" : "FAIL");
    if (unknowns[index] > 0)
      $display("INFO %s first unknown at %.3f ns", name, first_unknown[index]);
    if (!pass)
      failures++;
  endfunction

  task automatic report();
    $display("INFO design: %s", label);
    $display("INFO %0d descriptor beats taken, %0d export beats taken, %0d register accesses",
             beats_sent, beats_taken, accesses);
    measure("desc_ready", 0);
    measure("exp_valid",  1);
    measure("reg_ack",    2);
    if (beats_sent == 0 || accesses == 0) begin
      $display("BENCH FAIL: no traffic");
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : watchdog
    #30us;
    $display("BENCH FAIL: time-out at %.1f ns", $realtime);
    report();
    $finish;
  end

  task automatic wait_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, '0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_LIMIT / 10);
    if (status[0] !== 1'b1) begin
      $display("BENCH FAIL: STATUS.READY not set after the core reset");
      failures++;
    end
  endtask

  // Descriptors flow for the given clk_io cycles, with register accesses
  // beside them unless the register port is about to be reset
  task automatic traffic(input int cycles, input bit registers);
    logic [31:0] value;
    bit          done;
    done = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge clk_io);
        done = 1'b1;
      end
      while (registers && !done) begin
        case ($urandom_range(3, 0))
          0: reg_access(1'b0, ADDR_ID, '0, value);
          1: reg_access(1'b0, ADDR_DESCS, '0, value);
          2: reg_access(1'b0, ADDR_STATUS, '0, value);
          3: reg_access(1'b1, ADDR_SAMPLE, 32'($urandom_range(2, 0)), value);
        endcase
      end
    join
  endtask

  // One reset alone, at its minimum length, from a random point of traffic
  task automatic reset_alone(input int which);
    #($urandom_range(40000, 0) * 0.001);
    case (which)
      0: begin rst_core_n = 1'b0; #CORE_RESET; rst_core_n = 1'b1; end
      1: begin rst_io_n   = 1'b0; #IO_RESET;   rst_io_n   = 1'b1; end
      2: begin rst_reg_n  = 1'b0; #REG_RESET;  rst_reg_n  = 1'b1; end
    endcase
  endtask

  initial begin : main
    logic [31:0] value;

    if (!$value$plusargs("label=%s", label))
      label = "ftu";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Power-up: every input unknown, then the resets together at their
    // minimum lengths, each judged from its own release on
    rst_core_n = 1'bx;
    rst_io_n   = 1'bx;
    rst_reg_n  = 1'bx;
    clk_sel    = 1'bx;
    scan_mode  = 1'bx;
    scan_en    = 1'bx;
    scan_clk   = 1'bx;
    scan_in    = 'x;
    reg_req    = 1'bx;
    reg_we     = 1'bx;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    #2;
    clk_sel    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_clk   = 1'b0;
    scan_in    = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    rst_core_n = 1'b0;
    rst_io_n   = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      begin #CORE_RESET; rst_core_n = 1'b1; end
      begin #IO_RESET;   rst_io_n   = 1'b1; end
      begin #REG_RESET;  rst_reg_n  = 1'b1; end
    join_none
    #CORE_RESET;
    watch_io = 1'b1;
    #(REG_RESET - CORE_RESET);
    watch_reg = 1'b1;

    // CONTROL after reset: every bit known and 0, the configuration
    // registers without a reset pin among them
    wait_ready();
    reg_access(1'b0, ADDR_CONTROL, 32'h0, value);
    $display("MEASURE reset4_control_unknown %0d bits 0 %s", $countbits(value, 1'bx, 1'bz),
             $isunknown(value) ? "FAIL" : "PASS");
    if ($isunknown(value) || value != 32'h0) begin
      $display("BENCH FAIL: CONTROL reads %h after reset", value);
      failures++;
    end

    // Traffic once the buckets are cleared
    reg_access(1'b1, ADDR_CONTROL, 32'h3, value);
    traffic(TRAFFIC, 1'b1);

    // Each reset alone in mid-traffic; a register reset abandons an access,
    // so none is under way then
    for (int which = 0; which < 3; which++) begin
      fork
        reset_alone(which);
        traffic(80, which != 2);
      join
      if (which == 0) begin
        wait_ready();
        reg_access(1'b1, ADDR_CONTROL, 32'h3, value);
      end
      traffic(TRAFFIC / 3, 1'b1);
    end

    report();
    $finish;
  end

endmodule
