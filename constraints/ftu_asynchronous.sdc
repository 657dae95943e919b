# ----------------------------------------------------------------------------
# ftu_asynchronous.sdc  Bounds on asynchronous inputs and clock mux legs
# ----------------------------------------------------------------------------

# Paths from asynchronous inputs, and between the legs of a glitch-free mux,
# keep a setup bound that ignores the clock latencies and have no hold check.
# A bit that a synchronizer samples is bounded by 90% of its source period,
# that of pll_a where the source is either PLL.

set pll_a_bit_bound  666.0
set pll_b_bit_bound 1125.0

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Resets assert through the synchronizers' clear pins and release through
# their flops; in scan mode they drive the synchronous resets straight.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_io_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_io_n rst_reg_n}]

# clk_sel is static and only the PLL mux's leg synchronizers sample it
set_max_delay $pll_a_bit_bound -ignore_clock_latency -from [get_ports clk_sel]
set_false_path -hold -from [get_ports clk_sel]

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# A leg's enable synchronizer samples the other leg's state, which runs on the
# other clock; the shortest source is pll_a.
set mux_legs_on   [get_pins {u_clocking.u_pll_mux.u_leg*_on/CLK u_clocking.u_scan_mux.u_leg*_on/CLK}]
set mux_legs_sync [get_pins {u_clocking.u_pll_mux.u_leg*_sync/D u_clocking.u_scan_mux.u_leg*_sync/D}]
set_max_delay $pll_a_bit_bound -ignore_clock_latency -from $mux_legs_on -to $mux_legs_sync
set_false_path -hold -from $mux_legs_on -to $mux_legs_sync

# Clock status from the PLL mux's pll_b leg, whose flops run on pll_b in
# every mode. In slow mode the core runs on pll_b too, but the leg's flop sits
# ahead of the mux and the tree, and its state is synchronized all the same.
set_max_delay $pll_b_bit_bound -ignore_clock_latency -from [get_pins u_clocking.u_pll_mux.u_leg1_on/CLK] -to [get_pins u_regs.u_clock_sync.stage1*/D]
set_false_path -hold -from [get_pins u_clocking.u_pll_mux.u_leg1_on/CLK] -to [get_pins u_regs.u_clock_sync.stage1*/D]
