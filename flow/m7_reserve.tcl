# ----------------------------------------------------------------------------
# m7_reserve.tcl  M7 stripes kept for the chip's north-south trunks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] columns.tcl]

# Full-height blockages centred on the column grid, so they cover the bank
# channels and stay clear of the M5 straps and their via stacks, and two
# narrower ones at the core edges.
foreach stripe $stripes {
    lassign $stripe x1 x2
    create_obstruction -layer M7 -region [list \
        [expr {$x1 / double($dbu)}] [expr {$core_ly / double($dbu)}] \
        [expr {$x2 / double($dbu)}] [expr {$core_uy / double($dbu)}]]
}

# Share of the M7 tracks
set m7_lines [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set total    0
set reserved 0
foreach x $m7_lines {
    if {$x < $core_lx || $x > $core_ux} {
        continue
    }
    incr total
    foreach stripe $stripes {
        if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} {
            incr reserved
            break
        }
    }
}

# At least the reserved share, counted in whole tracks, and not much more
set share    [expr {double($reserved) / $total}]
set required [expr {int(ceil($total * $::env(M7_RESERVED) - 1e-6))}]
puts [format "M7 reserved: %d stripes, %d of %d tracks (%.1f%%), at least %d" \
    [llength $stripes] $reserved $total [expr {100 * $share}] $required]
if {$reserved < $required || $share - $::env(M7_RESERVED) > 0.02} {
    error [format "m7_reserve: %d of %d M7 tracks reserved (%.1f%%), against at least %d" \
        $reserved $total [expr {100 * $share}] $required]
}
