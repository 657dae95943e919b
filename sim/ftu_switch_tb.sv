// ----------------------------------------------------------------------------
// ftu_switch_tb.sv  Core clock switching on the netlist with delays
// ----------------------------------------------------------------------------

module ftu_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // --------------------------------------------------------------------------
  // Limits and clocks
  // --------------------------------------------------------------------------

  localparam real PLL_A_PERIOD   = 740.7;
  localparam real PLL_B_PERIOD   = 1250.0;
  localparam real PULSE_MIN      = 370.0;
  localparam real SWITCH_CYCLES  = 16.0;
  localparam real SHIFT_LIMIT    = 0.3;
  localparam real RISE_LIMIT     = 0.05;
  localparam real WIDTH_LIMIT    = 1.0;

  // Times in ps
  localparam real SETTLE         = 60000.0;
  localparam real SWITCH_GAP     = 25000.0;
  localparam real STEADY_AFTER   = 21000.0;
  localparam real CLASS_WINDOW   = 60.0;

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

  // Probe pins and the timer's arrivals at them, from the same SDF. Each rise
  // must match the timer closely. A clock gate has two conditional fall arcs
  // and the timer takes the later one, so a high phase may differ by about
  // 0.2 ps a gate, the simulation running only the enabled arc.
  `include "gatesim_probes.svh"

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  string       sdf_file;
  string       corner;
  string       label;
  int unsigned seed;
  int          switches;
  int          failures;

  bit          measuring;
  bit          steady;
  bit          selected_b;
  real         toggle_time;
  bit          switch_open;
  real         switch_worst;
  int          switches_done;
  int          partial_pulses;
  int          late_old_pulses;

  real         source_rise [2][4];
  real         last_rise   [PROBES];
  real         last_fall   [PROBES];
  real         min_high    [PROBES];
  real         min_low     [PROBES];
  real         high_a      [PROBES];
  real         high_b      [PROBES];
  real         rise_error;
  real         width_error;
  int          pulses      [PROBES];
  int          unknowns    [PROBES];

  function automatic real now_ps();
    return $realtime * 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  task automatic run_pll(input int index, input real period, input real phase);
    #(phase / 1000.0);
    forever begin
      for (int k = 3; k > 0; k--)
        source_rise[index][k] = source_rise[index][k-1];
      source_rise[index][0] = now_ps();
      if (index == 0) pll_a = 1'b1; else pll_b = 1'b1;
      #(period / 2000.0);
      if (index == 0) pll_a = 1'b0; else pll_b = 1'b0;
      #(period / 2000.0);
    end
  endtask

  initial begin
    clk_io = 1'b0;
    forever #0.5 clk_io = ~clk_io;
  end

  initial begin
    clk_reg = 1'b0;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // --------------------------------------------------------------------------
  // Pulse measurement
  // --------------------------------------------------------------------------

  // The source edge that launched a probe edge is the one whose delay is
  // nearest the timer's arrival, so a latency above one period still matches.
  function automatic real latency_error(input int source, input real edge_time, input real expected);
    real best;
    best = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      real error;
      error = edge_time - source_rise[source][k] - expected;
      if (error < 0.0)
        error = -error;
      if (error < best)
        best = error;
    end
    return best;
  endfunction

  function automatic real wrap(input real value, input real period);
    while (value < 0.0)
      value += period;
    while (value >= period)
      value -= period;
    return value;
  endfunction

  function automatic real absolute(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  task automatic root_pulse(input real rise_time, input real width);
    real distance_a;
    real distance_b;
    bit  new_clock;
    bit  old_clock;
    distance_a = absolute(width - PLL_A_PERIOD / 2.0);
    distance_b = absolute(width - PLL_B_PERIOD / 2.0);
    if (distance_a > CLASS_WINDOW && distance_b > CLASS_WINDOW) begin
      partial_pulses++;
      $display("INFO partial pulse at the core clock root: %.3f ps high from %.3f ns", width, rise_time / 1000.0);
      return;
    end
    new_clock = selected_b ? (distance_b <= CLASS_WINDOW) : (distance_a <= CLASS_WINDOW);
    old_clock = !new_clock;
    if (switch_open && new_clock && rise_time > toggle_time) begin
      real took;
      took = rise_time - toggle_time;
      if (took > switch_worst)
        switch_worst = took;
      switch_open = 1'b0;
      switches_done++;
      $display("INFO switch to %s complete after %.3f ns (%.2f pll_b cycles)",
               selected_b ? "pll_b" : "pll_a", took / 1000.0, took / PLL_B_PERIOD);
    end
    else if (!switch_open && old_clock && toggle_time > 0.0 && rise_time > toggle_time) begin
      late_old_pulses++;
      $display("INFO pulse of the old clock at %.3f ns after the new clock started", rise_time / 1000.0);
    end
  endtask

  task automatic probe_edge(input int i, input logic value);
    real t;
    real width;
    t = now_ps();
    if (!measuring)
      return;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns[i]++;
      return;
    end
    if (value) begin
      if (last_fall[i] > 0.0) begin
        width = t - last_fall[i];
        if (width < min_low[i])
          min_low[i] = width;
      end
      last_rise[i] = t;
      if (steady) begin
        real error;
        error = latency_error(selected_b, t, selected_b ? sta_b_rise[i] : sta_a_rise[i]);
        if (error > rise_error)
          rise_error = error;
      end
    end
    else begin
      if (last_rise[i] > 0.0) begin
        width = t - last_rise[i];
        if (width < min_high[i])
          min_high[i] = width;
        pulses[i]++;
        if (i == 1)
          root_pulse(last_rise[i], width);
        if (steady) begin
          real expected;
          real error;
          if (selected_b) begin
            expected  = wrap(sta_b_fall[i] - sta_b_rise[i], PLL_B_PERIOD);
            high_b[i] = width;
          end
          else begin
            expected  = wrap(sta_a_fall[i] - sta_a_rise[i], PLL_A_PERIOD);
            high_a[i] = width;
          end
          error = absolute(width - expected);
          if (error > width_error)
            width_error = error;
        end
      end
      last_fall[i] = t;
    end
  endtask

  for (genvar i = 0; i < PROBES; i++) begin : g_probe
    always @(probe_clock[i])
      probe_edge(i, probe_clock[i]);
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic void measure(input string name, input real value, input string unit,
                                  input real limit, input bit pass);
    $display("MEASURE switch_%s_%s %.3f %s %.3f %s", corner, name, value, unit, limit, pass ? "PASS" : "FAIL");
    if (!pass)
      failures++;
  endfunction

  task automatic report();
    real root_min;
    real first_min;
    real leaf_min;
    real shift_a_first;
    real shift_a_root;
    real shift;
    string leaf_worst;
    $display("INFO netlist and delays: %s", label);
    for (int i = 0; i < PROBES; i++) begin
      $display("INFO probe %s pulses %4d  min high %9.3f  min low %9.3f  pll_a high %9.3f  pll_b high %9.3f  %s",
               probe_name[i], pulses[i], min_high[i], min_low[i], high_a[i], high_b[i], probe_pin[i]);
      if (unknowns[i] > 0) begin
        $display("BENCH FAIL: %0d unknown values at %s", unknowns[i], probe_pin[i]);
        failures++;
      end
      if (pulses[i] < 4) begin
        $display("BENCH FAIL: %0d pulses at %s", pulses[i], probe_pin[i]);
        failures++;
      end
    end

    first_min = min_high[0] < min_low[0] ? min_high[0] : min_low[0];
    root_min  = min_high[1] < min_low[1] ? min_high[1] : min_low[1];
    leaf_min  = 1.0e9;
    for (int i = 2; i < PROBES; i++) begin
      if (min_high[i] < leaf_min) begin
        leaf_min   = min_high[i];
        leaf_worst = probe_pin[i];
      end
      if (min_low[i] < leaf_min) begin
        leaf_min   = min_low[i];
        leaf_worst = probe_pin[i];
      end
    end
    $display("INFO shortest leaf pulse at %s", leaf_worst);

    shift_a_first = high_a[0] - PLL_A_PERIOD / 2.0;
    shift_a_root  = high_a[1] - PLL_A_PERIOD / 2.0;

    measure("min_pulse_first_mux",  first_min,                      "ps", PULSE_MIN, first_min >= PULSE_MIN);
    measure("min_pulse_root",       root_min,                       "ps", PULSE_MIN, root_min >= PULSE_MIN);
    measure("min_pulse_leaves",     leaf_min,                       "ps", PULSE_MIN, leaf_min >= PULSE_MIN);
    measure("pll_a_shift_first_mux", shift_a_first,                 "ps", SHIFT_LIMIT, absolute(shift_a_first) <= SHIFT_LIMIT);
    measure("pll_a_shift_root",     shift_a_root,                   "ps", SHIFT_LIMIT, absolute(shift_a_root) <= SHIFT_LIMIT);
    measure("longest",              switch_worst / PLL_B_PERIOD,    "pll_b_cycles", SWITCH_CYCLES,
            switches_done == switches && switch_worst / PLL_B_PERIOD <= SWITCH_CYCLES);
    measure("completed",            switches_done,                  "switches", switches, switches_done == switches);
    measure("partial_pulses",       partial_pulses + late_old_pulses, "pulses", 0, partial_pulses + late_old_pulses == 0);
    measure("rise_error_to_timer",  rise_error,                     "ps", RISE_LIMIT, rise_error <= RISE_LIMIT);
    measure("width_error_to_timer", width_error,                    "ps", WIDTH_LIMIT, width_error <= WIDTH_LIMIT);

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
    #5us;
    $display("BENCH FAIL: time-out at %.1f ns", $realtime);
    $finish;
  end

  initial begin : main
    real phase_a;
    real phase_b;
    real wait_time;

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
    if (!$value$plusargs("switches=%d", switches))
      switches = 8;
    $sdf_annotate(sdf_file, dut, , , "MAXIMUM");

    void'($urandom(seed));
    for (int i = 0; i < PROBES; i++) begin
      min_high[i]  = 1.0e9;
      min_low[i]   = 1.0e9;
      last_rise[i] = -1.0;
      last_fall[i] = -1.0;
    end
    for (int k = 0; k < 4; k++) begin
      source_rise[0][k] = -1.0e9;
      source_rise[1][k] = -1.0e9;
    end

    pll_a      = 1'b0;
    pll_b      = 1'b0;
    clk_sel    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_clk   = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b0;
    rst_io_n   = 1'b0;
    rst_reg_n  = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    exp_ready  = 1'b1;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    phase_a = real'($urandom_range(740700, 0)) / 1000.0;
    phase_b = real'($urandom_range(1250000, 0)) / 1000.0;
    fork
      run_pll(0, PLL_A_PERIOD, phase_a);
      run_pll(1, PLL_B_PERIOD, phase_b);
    join_none

    #20ns;
    rst_core_n = 1'b1;
    rst_io_n   = 1'b1;
    rst_reg_n  = 1'b1;

    #(SETTLE / 1000.0);
    measuring = 1'b1;
    steady    = 1'b1;

    for (int k = 0; k < switches; k++) begin
      wait_time = SWITCH_GAP + real'($urandom_range(1250000, 0)) / 1000.0;
      #(wait_time / 1000.0);
      steady      = 1'b0;
      selected_b  = ~selected_b;
      clk_sel     = selected_b;
      toggle_time = now_ps();
      switch_open = 1'b1;
      $display("INFO clk_sel to %0d at %.3f ns", clk_sel, toggle_time / 1000.0);
      fork
        begin
          #(STEADY_AFTER / 1000.0);
          steady = 1'b1;
        end
      join_none
    end

    #(SWITCH_GAP / 1000.0);
    measuring = 1'b0;
    report();
    $finish;
  end

endmodule
