# ----------------------------------------------------------------------------
# cts_post.tcl  Timing repair behind the built clock tree
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that the clocks are
# propagated and the port budgets count from the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
