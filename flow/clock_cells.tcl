# ----------------------------------------------------------------------------
# clock_cells.tcl  Clock mux cells and clock gates kept as instantiated
# ----------------------------------------------------------------------------

# The mux cells were chosen for their rise and fall delays and the clock
# gates for LVT, and the mux flops stay unscanned, so no step may resize,
# copy or remove them. This runs before the floorplan's first timing repair.
set block [ord::get_db_block]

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
