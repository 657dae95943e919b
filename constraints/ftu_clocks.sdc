# ----------------------------------------------------------------------------
# ftu_clocks.sdc  Clocks, uncertainty and derates of every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name pll_a    -period   740.7 [get_ports pll_a]
create_clock -name pll_b    -period  1250.0 [get_ports pll_b]
create_clock -name clk_io   -period  1000.0 [get_ports clk_io]
create_clock -name clk_reg  -period  5000.0 [get_ports clk_reg]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup  25 [get_clocks pll_a]
set_clock_uncertainty -setup  35 [get_clocks pll_b]
set_clock_uncertainty -setup  30 [get_clocks clk_io]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [all_clocks]

# Clock slew: at most 90 ps at every pin of the clock trees, an eighth of the
# core period (architecture, clock trees). The tree is built to it at SS, and
# the own clock slew measurement judges every pin at SS and FF in each mode.
set_max_transition 90 -clock_path [all_clocks]

# Tree latency
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its arcs get 10% either way and its
# setup and hold times grow by 10% (hold 50 ps becomes 55 ps).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x128]
