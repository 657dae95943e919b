# ----------------------------------------------------------------------------
# ftu_slow.sdc  Slow mode, core clock from pll_b
# ----------------------------------------------------------------------------

if {![info exists constraints_dir]} {
    set constraints_dir [file dirname [info script]]
}
set ftu_mode    slow
set core_clock  pll_b
set core_period 1250.0

source $constraints_dir/ftu_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# PLL mux selects pll_b
set_case_analysis 1 [get_ports clk_sel]

# Functional clocks on every tree
set_case_analysis 0 [get_ports scan_mode]

# Scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Each mux leg that the mode leaves off is held at its clock pin. The
# glitch-free muxes choose their leg through flops, which case analysis does
# not pass, so their legs are held at the gate outputs.

# scan_clk legs of the io and reg muxes are off
set_case_analysis 0 [get_pins {u_clocking.u_io_mux.u_mux/B1 u_clocking.u_reg_mux.u_mux/B1}]

# pll_a leg of the PLL mux is off
set_case_analysis 0 [get_pins u_clocking.u_pll_mux.u_leg0_gate/GCLK]

# scan_clk leg of the core mux is off
set_case_analysis 0 [get_pins u_clocking.u_scan_mux.u_leg1_gate/GCLK]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $constraints_dir/ftu_ports.sdc
source $constraints_dir/ftu_asynchronous.sdc
source $constraints_dir/ftu_crossings.sdc
