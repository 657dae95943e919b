# ----------------------------------------------------------------------------
# route_post.tcl  Hold and setup repair on extracted wires
# ----------------------------------------------------------------------------

# Global-route estimates read hold at FF about 15 ps better than extraction,
# most at the SRAM data inputs, so hold is mended once more on the routed
# wires, with the margin of the earlier repairs (HOLD_SLACK_MARGIN, which
# the flow does not pass to this stage). Setup keeps 10 ps in hand for the
# shift-mode hold padding below, which can lengthen a functional path.
set hold_margin 5
set setup_margin 10
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Shift mode
# The chain heads take scan_in, which the functional constraints leave
# without a hold check, and every register then runs on scan_clk. Its own
# constraints replace the fast ones for a second hold repair; the next
# stage reads the fast ones again. The margin stays at 5 ps: at 10 ps the
# padding cost fast-mode setup 22 ps on the SRAM read paths, and at 15 ps
# it broke the crossings' setup bound.
set ::clock_tree_built 1
set ::constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc -mode shift $::constraints_dir/ftu_shift.sdc
set shift_hold_margin 5
repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  $shift_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Capture mode
# In capture every register takes its functional input on one scan_clk
# edge, so the crossings that the functional constraints leave without a
# hold check become plain scan_clk paths between the trees. The register
# port's held request into the core missed hold by 14 ps there.
# A mode read after the first has no scenes, and goes untimed without them.
read_sdc -mode capture $::constraints_dir/ftu_capture.sdc
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
set capture_hold_margin 5
repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  $capture_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
