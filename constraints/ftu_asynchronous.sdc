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
set reset_ports [get_ports {rst_core_n rst_io_n rst_reg_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# A reset also pulls desc_ready, exp_valid and reg_ack low through their
# output gates, and the receiver samples them on its own clock. Reset paths
# that a port clock captures, at a register or at a port through its output
# delay, are bounded by one period of that clock, so the receiver sees the
# reset at the latest on its edge one period after the assertion. In shift
# and capture the port clocks are the core clock, whose bound stands above.
if {$io_clock ne $core_clock} {
    set_max_delay [get_property [get_clocks $io_clock] period] -ignore_clock_latency -from $reset_ports -to [get_clocks $io_clock]
    set_max_delay [get_property [get_clocks $reg_clock] period] -ignore_clock_latency -from $reset_ports -to [get_clocks $reg_clock]
}

# clk_sel is asynchronous to every clock and may change at any time, also
# back again while a switch is under way (Boatbill-FTU Interface
# Specification, section 13, clock switching and scan entry). Only the PLL
# mux's leg synchronizers sample it, so its delay is bounded by a pll_a bit
# time and it has no hold check.
set_max_delay $pll_a_bit_bound -ignore_clock_latency -from [get_ports clk_sel]
set_false_path -hold -from [get_ports clk_sel]

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# A leg's request is sampled twice, by its synchronizer and its confirm flop,
# and it holds the state of every stage of the other leg, which runs on the
# other clock. The shortest source is pll_a.
foreach mux {u_pll_mux u_scan_mux} {
    foreach {source sink} {0 1 1 0} {
        set leg_stages   [get_pins "u_clocking.$mux.u_leg${source}_sync/CLK u_clocking.$mux.u_leg${source}_confirm/CLK u_clocking.$mux.u_leg${source}_enable/CLK u_clocking.$mux.u_leg${source}_on/CLK"]
        set leg_samplers [get_pins "u_clocking.$mux.u_leg${sink}_sync/D u_clocking.$mux.u_leg${sink}_confirm/D"]
        set_max_delay $pll_a_bit_bound -ignore_clock_latency -from $leg_stages -to $leg_samplers
        set_false_path -hold -from $leg_stages -to $leg_samplers
    }
}

# Clock status from the PLL mux's pll_b leg, whose flops run on pll_b in
# every mode, into a two-flop synchronizer on the core clock. In slow mode
# both ends run on pll_b, the launch ahead of the tree, so the path is timed
# for hold as any path inside pll_b and the flow pads it. In the other modes
# it is a crossing.
set clock_status_launch  [get_pins u_clocking.u_pll_mux.u_leg1_on/CLK]
set clock_status_capture [get_pins u_regs.u_clock_sync.stage1*/D]
set_max_delay $pll_b_bit_bound -ignore_clock_latency -from $clock_status_launch -to $clock_status_capture
if {$core_clock ne "pll_b"} {
    set_false_path -hold -from $clock_status_launch -to $clock_status_capture
}
