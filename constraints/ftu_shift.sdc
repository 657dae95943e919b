# ----------------------------------------------------------------------------
# ftu_shift.sdc  Shift mode, scan_clk on all three trees
# ----------------------------------------------------------------------------

if {![info exists constraints_dir]} {
    set constraints_dir [file dirname [info script]]
}
set ftu_mode    shift
set core_clock  scan_clk
set core_period 10000.0

source $constraints_dir/ftu_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_clk on every tree
set_case_analysis 1 [get_ports scan_mode]

# scan_en is no constant here: the tester changes it between shift and
# capture, so the scan flops' SE pins and the clock gates' test enables are
# timed from it, with its tester budget (ftu_ports.sdc), and its buffer tree
# is repaired for slew like any other net. With scan_en free every flop's
# functional input is timed on scan_clk as well, which is the capture.

# Each mux leg that the mode leaves off is held at its clock pin. The
# glitch-free muxes choose their leg through flops, which case analysis does
# not pass, so their legs are held at the gate outputs.

# clk_io and clk_reg legs of the io and reg muxes are off
set_case_analysis 0 [get_pins {u_clocking.u_io_mux.u_mux/A1 u_clocking.u_reg_mux.u_mux/A1}]

# PLL leg of the core mux is off
set_case_analysis 0 [get_pins u_clocking.u_scan_mux.u_leg0_gate/GCLK]

# clk_sel is free in shift mode. The PLL mux then clocks only the flops of the
# core mux's PLL leg, which both PLLs would reach together and time against
# each other; its pll_b leg is held off so that pll_a alone times them, which
# covers pll_b's longer period.
set_case_analysis 0 [get_pins u_clocking.u_pll_mux.u_leg1_gate/GCLK]

# ----------------------------------------------------------------------------
# Ports and asynchronous inputs
# ----------------------------------------------------------------------------

source $constraints_dir/ftu_ports.sdc
source $constraints_dir/ftu_asynchronous.sdc

# The FIFO and register crossings are plain scan_clk paths in this mode and
# keep their checks.
