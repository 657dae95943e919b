# ----------------------------------------------------------------------------
# clock_cells.tcl  Clock mux cells and clock gates kept as instantiated
# ----------------------------------------------------------------------------

# The mux cells were chosen for their rise and fall delays and the clock
# gates for LVT, and the mux flops stay unscanned, so no step may resize,
# copy or remove them. This runs before the floorplan's first timing repair.
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Root path cells
# ----------------------------------------------------------------------------

# Each cell from a PLL pin to the core clock root shifts the high phase by
# its fall delay less its rise delay, and a whole pll_a pulse has only
# 0.37 ps to spare. The cells below were chosen on the routed layout so that
# the sum to each mux output stays within 0.3 ps at SS and at FF. The DC
# clock gates fall equally whether enabled or not, so the timer and the
# switching simulation agree on them. The two muxes see different drivers
# and loads, so their cells differ.
set root_cells {
    u_clocking.u_pll_mux.u_leg0_gate   ICGx2p67DC_ASAP7_75t_L
    u_clocking.u_pll_mux.u_leg1_gate   ICGx2p67DC_ASAP7_75t_L
    u_clocking.u_pll_mux.u_out         INVx3_ASAP7_75t_SL
    u_clocking.u_scan_mux.u_leg0_gate  ICGx4DC_ASAP7_75t_L
    u_clocking.u_scan_mux.u_leg1_gate  ICGx4DC_ASAP7_75t_L
    u_clocking.u_scan_mux.u_out        INVx2_ASAP7_75t_L
}
foreach {name master_name} $root_cells {
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "clock_cells: cannot make $name a $master_name"
    }
    if {![$inst swapMaster $master]} {
        error "clock_cells: $name does not take $master_name"
    }
}

# ----------------------------------------------------------------------------
# Kept cells
# ----------------------------------------------------------------------------

set kept 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clocking\.u_(pll|scan|io|reg)_mux\.u_} $name] || [regexp {^ICG} $master]} {
        if {![regexp {_ASAP7_75t_(L|SL)$} $master]} {
            error "clock_cells: $name is $master, not LVT or SLVT"
        }
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept == 0} {
    error "clock_cells: no clock mux cells or clock gates found"
}
puts "Clock cells: $kept mux cells, mux flops and clock gates kept as instantiated"
