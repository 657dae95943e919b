# ----------------------------------------------------------------------------
# route_post.tcl  Hold and setup repair on extracted wires
# ----------------------------------------------------------------------------

# The SRAM clock lead is set on the routed wires first, so that the repairs
# below see the clocks as they stay.
source [file join [file dirname [info script]] .. flow sram_balance.tcl]

# Global-route estimates read hold at FF about 15 ps better than extraction,
# most at the SRAM data inputs, so hold is mended once more on the routed
# wires, with the margin of the earlier repairs (HOLD_SLACK_MARGIN, which
# the flow does not pass to this stage). Setup keeps 10 ps in hand for the
# test modes' hold padding below, which can lengthen a functional path.
set hold_margin 5
set setup_margin 10
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Slow and test modes beside the fast one
# In slow mode the clock status path from the pll_b leg into the core's
# synchronizer is a path inside pll_b, launched ahead of the tree, and only
# this repair pads it for hold.
# The chain heads take scan_in, which the functional constraints leave
# without a hold check, and in shift every register runs on scan_clk. In
# capture every register takes its functional input on one scan_clk edge,
# so the crossings that the functional constraints leave without a hold
# check become plain scan_clk paths between the trees (the register port's
# held request into the core missed hold by 14 ps there). The three modes
# are timed together, so that the hold padding of the test modes keeps the
# fast mode's setup: padded one mode at a time, a path from the ingress FIFO
# lost 21 ps of setup. The first mode named replaces the session's default
# one and keeps its scenes; the others need scenes of their own.
set ::clock_tree_built 1
set ::constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc -mode fast $::constraints_dir/ftu_fast.sdc
foreach mode {slow shift capture} {
    read_sdc -mode $mode $::constraints_dir/ftu_$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# The margin stays at 5 ps: at 10 ps the shift padding cost fast-mode setup
# 22 ps on the SRAM read paths, and at 15 ps it broke the crossings' bound.
set test_hold_margin 5
repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  $test_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
