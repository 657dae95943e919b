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

  // Bounced switches: each is watched this many pll_b cycles after the last
  // clk_sel change, which is also the hold before the next one
  localparam int  BOUNCE_WINDOW  = 32;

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

  // switching windows, at the two mux outputs and the four gated legs
  bit          pll_b_stopped;
  bit          pll_b_locked;
  real         period_b;
  string       ratio;
  bit          window_open;
  real         window_rise [2];
  real         window_fall [2];
  real         window_high [2];
  real         window_low  [2];
  int          window_unknowns;
  bit          window_leg_high [LEGS];
  int          window_overlaps;
  real         window_overlap_at;
  bit          settle_leg;
  bit          settle_armed;
  real         settle_first;
  real         settle_last;
  real         pll_edge_time;
  real         pll_edge_times[$];
  int          bounce_switches;
  int          bounce_missed;
  int          bounce_unsettled;
  real         bounce_pulse;
  real         bounce_longest;
  int          overlaps_all;

  function automatic real now_ps();
    return $realtime * 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  function automatic void note_rise(input int index);
    for (int k = 3; k > 0; k--)
      source_rise[index][k] = source_rise[index][k-1];
    source_rise[index][0] = now_ps();
  endfunction

  // pll_b_stopped parks pll_b low at the end of its cycle. With
  // pll_b_locked set as well, pll_b toggles at every rising pll_a edge, at
  // exactly half the rate and in step.
  task automatic run_pll(input int index, input real period, input real phase);
    #(phase / 1000.0);
    forever begin
      if (index == 1 && pll_b_stopped)
        wait (!pll_b_stopped);
      note_rise(index);
      if (index == 0) begin
        pll_a = 1'b1;
        if (pll_b_locked) begin
          if (!pll_b)
            note_rise(1);
          pll_b = ~pll_b;
        end
      end
      else
        pll_b = 1'b1;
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
  // Switching windows
  // --------------------------------------------------------------------------

  // Each switch is watched from its first clk_sel change: the shortest high
  // and low phase at both mux outputs, two legs of one mux high together,
  // and the first pulse at the first mux output from the leg that clk_sel
  // last named after the last pulse of the other leg.
  function automatic void window_output(input int mux, input logic value);
    real t;
    t = now_ps();
    if (value !== 1'b0 && value !== 1'b1) begin
      if (window_open)
        window_unknowns++;
      return;
    end
    if (value) begin
      if (window_open && window_fall[mux] >= 0.0 && t - window_fall[mux] < window_low[mux])
        window_low[mux] = t - window_fall[mux];
      window_rise[mux] = t;
      if (window_open && mux == 0 && settle_armed) begin
        settle_first = t;
        settle_armed = 1'b0;
      end
    end
    else begin
      if (window_open && window_rise[mux] >= 0.0 && t - window_rise[mux] < window_high[mux])
        window_high[mux] = t - window_rise[mux];
      window_fall[mux] = t;
    end
  endfunction

  function automatic void window_leg(input int leg, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (window_open)
        window_unknowns++;
      return;
    end
    window_leg_high[leg] = value;
    if (!window_open)
      return;
    if ((window_leg_high[0] && window_leg_high[1]) || (window_leg_high[2] && window_leg_high[3])) begin
      if (window_overlaps == 0)
        window_overlap_at = now_ps();
      window_overlaps++;
    end
    if (leg < 2 && value) begin
      if (leg == int'(settle_leg)) begin
        if (settle_first < 0.0)
          settle_armed = 1'b1;
        settle_last = now_ps();
      end
      else begin
        settle_first = -1.0;
        settle_armed = 1'b0;
      end
    end
  endfunction

  always @(probe_clock[0])
    window_output(0, probe_clock[0]);

  always @(probe_clock[1])
    window_output(1, probe_clock[1]);

  for (genvar j = 0; j < LEGS; j++) begin : g_leg
    always @(leg_clock[j])
      window_leg(j, leg_clock[j]);
  end

  // rising PLL edges at the pins, those at one time counted once
  always @(posedge pll_a or posedge pll_b)
    if (now_ps() != pll_edge_time) begin
      pll_edge_time = now_ps();
      if (window_open)
        pll_edge_times.push_back(pll_edge_time);
    end

  task automatic open_window(input bit select);
    for (int m = 0; m < 2; m++) begin
      window_high[m] = 1.0e9;
      window_low[m]  = 1.0e9;
    end
    window_unknowns = 0;
    window_overlaps = 0;
    settle_leg      = select;
    settle_first    = -1.0;
    settle_last     = -1.0;
    settle_armed    = 1'b0;
    pll_edge_times.delete();
    window_open     = 1'b1;
  endtask

  // One line for the switch: PASS when every pulse at both mux outputs is at
  // least PULSE_MIN, no two legs of a mux are high together, and the leg
  // last named runs alone from at most SWITCH_CYCLES pll_b cycles after the
  // last clk_sel change to the end of the window. Returns the PLL edges from
  // the first change to that first pulse.
  task automatic close_window(input string what, input real first_change, input real last_change,
                              input bit bounced, output int edges);
    real   window_end;
    real   final_period;
    real   shortest[2];
    real   took;
    bit    settled;
    bit    pass;
    window_open  = 1'b0;
    window_end   = now_ps();
    final_period = settle_leg ? period_b : PLL_A_PERIOD;
    settled      = settle_first >= 0.0 && settle_last >= window_end - 2.0 * final_period;
    took         = settled ? (settle_first - last_change) / period_b : 1.0e9;
    edges        = 0;
    foreach (pll_edge_times[i])
      if (settled && pll_edge_times[i] > first_change && pll_edge_times[i] <= settle_first)
        edges++;
    for (int m = 0; m < 2; m++)
      shortest[m] = window_high[m] < window_low[m] ? window_high[m] : window_low[m];
    pass = settled && took <= SWITCH_CYCLES && window_unknowns == 0 && window_overlaps == 0
           && shortest[0] >= PULSE_MIN && shortest[1] >= PULSE_MIN;
    $display("SWITCH %s %s %s: shortest pulse %.3f ps first mux, %.3f ps root; legs overlap %0d; %s  %s",
             corner, ratio, what, shortest[0], shortest[1], window_overlaps,
             settled ? $sformatf("first %s pulse %.2f pll_b cycles after the last clk_sel change",
                                 settle_leg ? "pll_b" : "pll_a", took)
                     : $sformatf("no lasting %s pulses", settle_leg ? "pll_b" : "pll_a"),
             pass ? "PASS" : "MISS");
    if (window_overlaps > 0)
      $display("INFO both legs of a mux high at %.3f ns", window_overlap_at / 1000.0);
    if (window_unknowns > 0)
      $display("INFO %0d unknown values at the mux outputs and legs", window_unknowns);
    overlaps_all += window_overlaps;
    if (bounced) begin
      bounce_switches++;
      if (!pass)
        bounce_missed++;
      if (!settled)
        bounce_unsettled++;
      else if (took > bounce_longest)
        bounce_longest = took;
      for (int m = 0; m < 2; m++)
        if (shortest[m] < bounce_pulse)
          bounce_pulse = shortest[m];
    end
  endtask

  task automatic wait_pll_edges(input int count);
    real last;
    last = now_ps();
    while (count > 0) begin
      @(posedge pll_a or posedge pll_b);
      if (now_ps() != last) begin
        last = now_ps();
        count--;
      end
    end
  endtask

  // halfway from the PLL edge just seen to the next one of either clock
  task automatic wait_mid_interval();
    real next_edge;
    next_edge = source_rise[0][0] + PLL_A_PERIOD;
    if (!pll_b_locked && source_rise[1][0] + period_b < next_edge)
      next_edge = source_rise[1][0] + period_b;
    #((next_edge - now_ps()) / 2000.0);
  endtask

  // One switch from clk_sel = start, changed back halfway through the
  // interval after `back` rising PLL edges, or left alone when back is
  // negative.
  task automatic bounce_switch(input bit start, input int back, output int edges);
    real   first_change;
    real   last_change;
    string what;
    wait_pll_edges(1);
    wait_mid_interval();
    open_window(~start);
    clk_sel      = ~start;
    first_change = now_ps();
    if (back >= 0) begin
      wait_pll_edges(back);
      wait_mid_interval();
      clk_sel = start;
    end
    last_change  = now_ps();
    settle_leg   = clk_sel;
    settle_first = -1.0;
    settle_last  = -1.0;
    settle_armed = 1'b0;
    if (back < 0)
      what = $sformatf("%s>%s", start ? "pll_b" : "pll_a", start ? "pll_a" : "pll_b");
    else
      what = $sformatf("%s>%s>%s back after %0d edges", start ? "pll_b" : "pll_a",
                       start ? "pll_a" : "pll_b", start ? "pll_b" : "pll_a", back);
    #(BOUNCE_WINDOW * period_b / 1000.0);
    close_window(what, first_change, last_change, back >= 0, edges);
  endtask

  // Plain switches both ways give each direction's PLL edges to the first
  // pulse of the new clock, and clk_sel is then changed back after each
  // number of edges up to two past it.
  task automatic bounce_ratio();
    int edges_up;
    int edges_down;
    int unused;
    bounce_switch(1'b0, -1, edges_up);
    bounce_switch(1'b1, -1, edges_down);
    for (int k = 0; k <= edges_up + 2; k++)
      bounce_switch(1'b0, k, unused);
    bounce_switch(1'b0, -1, unused);
    for (int k = 0; k <= edges_down + 2; k++)
      bounce_switch(1'b1, k, unused);
    bounce_switch(1'b1, -1, unused);
  endtask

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
    measure("legs_overlap",         overlaps_all,                   "times", 0, overlaps_all == 0);
    measure("bounce_min_pulse",     bounce_pulse,                   "ps", PULSE_MIN, bounce_pulse >= PULSE_MIN);
    measure("bounce_longest",       bounce_longest,                 "pll_b_cycles", SWITCH_CYCLES,
            bounce_unsettled == 0 && bounce_longest <= SWITCH_CYCLES);
    measure("bounce_missed",        bounce_missed,                  "switches", 0,
            bounce_switches > 0 && bounce_missed == 0);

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
    #20us;
    $display("BENCH FAIL: time-out at %.1f ns", $realtime);
    $finish;
  end

  initial begin : main
    real phase_a;
    real phase_b;
    real wait_time;
    int  edges;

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
    pll_b_stopped    = 1'b0;
    pll_b_locked     = 1'b0;
    period_b         = PLL_B_PERIOD;
    ratio            = "1.35/0.8 GHz";
    window_open      = 1'b0;
    pll_edge_time    = -1.0;
    for (int j = 0; j < LEGS; j++)
      window_leg_high[j] = 1'b0;
    for (int m = 0; m < 2; m++) begin
      window_rise[m] = -1.0;
      window_fall[m] = -1.0;
    end
    bounce_switches  = 0;
    bounce_missed    = 0;
    bounce_unsettled = 0;
    bounce_pulse     = 1.0e9;
    bounce_longest   = 0.0;
    overlaps_all     = 0;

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
      if (k > 0)
        close_window(selected_b ? "pll_a>pll_b" : "pll_b>pll_a", toggle_time, toggle_time, 1'b0, edges);
      steady      = 1'b0;
      selected_b  = ~selected_b;
      open_window(selected_b);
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
    if (switches > 0)
      close_window(selected_b ? "pll_a>pll_b" : "pll_b>pll_a", toggle_time, toggle_time, 1'b0, edges);
    measuring = 1'b0;

    // clk_sel changed back in mid-switch, outside the specification's hold,
    // first at the unrelated PLL rates, then with pll_b at exactly half of
    // pll_a and in step. Every pll_b edge then falls on a pll_a edge, so
    // both legs sample the select and each other's stages together, apart
    // only by their clock arrival difference, which the unrelated rates
    // reach only by chance.
    if (selected_b) begin
      selected_b = 1'b0;
      clk_sel    = 1'b0;
      #(SWITCH_GAP / 1000.0);
    end
    bounce_ratio();
    pll_b_stopped = 1'b1;
    #(3.0 * PLL_B_PERIOD / 1000.0);
    pll_b_locked  = 1'b1;
    period_b      = 2.0 * PLL_A_PERIOD;
    ratio         = "1.35/0.675 GHz";
    #(SWITCH_GAP / 1000.0);
    bounce_ratio();

    report();
    $finish;
  end

endmodule
