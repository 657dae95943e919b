# ----------------------------------------------------------------------------
# pin_place.tcl  Ports by interface on the west, east and south edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] columns.tcl]

# Track positions of a layer between two coordinates, in database units
proc track_positions {block layer_name lo hi} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set lines [$grid getGridY]
    } else {
        set lines [$grid getGridX]
    }
    set positions {}
    foreach line $lines {
        if {$line >= $lo && $line <= $hi} {
            lappend positions $line
        }
    }
    return $positions
}

# Bits of a bus, lowest first
proc bus_bits {names base} {
    set bits {}
    foreach name $names {
        if {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    set ordered {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    return $ordered
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# West and east edges in bit order, south to north
set west [concat desc_valid desc_ready [bus_bits $ports desc_data]]
set east [concat exp_valid exp_ready [bus_bits $ports exp_data]]

# In the south corridor pll_a and pll_b sit side by side at the centre, the
# other clocks, resets and test controls next to them, the register port outside.
set corridor_centre {pll_a pll_b}
set corridor_west [concat clk_sel clk_io rst_io_n clk_reg rst_reg_n reg_req reg_we \
    [bus_bits $ports reg_addr] [bus_bits $ports reg_wdata]]
set corridor_east [concat scan_clk scan_mode scan_en rst_core_n reg_ack \
    [bus_bits $ports reg_rdata]]

# Scan inputs in the south-west strip, scan outputs in the south-east one
set strip_west [bus_bits $ports scan_in]
set strip_east [bus_bits $ports scan_out]

set placed [concat $west $east $corridor_centre $corridor_west $corridor_east $strip_west $strip_east]
foreach port $ports {
    if {$port ni $placed} {
        error "pin_place: port $port belongs to no edge group"
    }
}
foreach port $placed {
    if {$port ni $ports} {
        error "pin_place: the netlist has no port $port"
    }
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# Pins alternate between M4 and M6, spread over the edge with 2 um kept
# free at the corners.
set margin [expr {2 * $dbu}]
foreach {edge names x} [list west $west $core_lx east $east $core_ux] {
    set edge_tracks(M4) [track_positions $block M4 [expr {$core_ly + $margin}] [expr {$core_uy - $margin}]]
    set edge_tracks(M6) [track_positions $block M6 [expr {$core_ly + $margin}] [expr {$core_uy - $margin}]]
    set count [llength $names]
    set step  [expr {($core_height - 2.0 * $margin) / $count}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        set target [expr {$core_ly + $margin + ($index + 0.5) * $step}]
        set best ""
        foreach y $edge_tracks($layer) {
            if {$best eq "" || abs($y - $target) < abs($best - $target)} {
                set best $y
            }
            if {$y > $target} {
                break
            }
        }
        place_pin -pin_name $name -layer $layer -force_to_die_boundary \
            -location [list [expr {$x / double($dbu)}] [expr {$best / double($dbu)}]]
        incr index
    }
    puts [format "Pins %-5s %4d on M4 and M6, pitch %.3f um" $edge $count [expr {$step / $dbu}]]
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# M5 pins keep clear of the M5 straps, whose columns are fixed by the rows.
proc free_m5_tracks {block lo hi straps keep} {
    set free {}
    foreach x [track_positions $block M5 $lo $hi] {
        set clear 1
        foreach strap $straps {
            if {abs($x - $strap) < $keep} {
                set clear 0
            }
        }
        if {$clear} {
            lappend free $x
        }
    }
    return $free
}

proc place_south {names tracks stride dbu core_ly} {
    set index 0
    foreach name $names {
        set x [lindex $tracks [expr {$index * $stride}]]
        if {$x eq ""} {
            error "pin_place: no room on the south edge for $name"
        }
        place_pin -pin_name $name -layer M5 -force_to_die_boundary \
            -location [list [expr {$x / double($dbu)}] [expr {$core_ly / double($dbu)}]]
        incr index
    }
}

# The grid builder may shift the straps by a few tracks, hence the margin.
set keep [expr {$strap_half + round(0.3 * $dbu)}]

# Corridor
set corridor_lx [expr {$core_lx + $strip_south + ($pairs_per_row / 2) * $pair_width}]
set corridor_ux [expr {$corridor_lx + $corridor}]
set centre      [expr {($corridor_lx + $corridor_ux) / 2}]
set inset       [expr {round(0.5 * $dbu)}]

set left  [lreverse [free_m5_tracks $block [expr {$corridor_lx + $inset}] $centre $straps $keep]]
set right [free_m5_tracks $block [expr {$centre + 1}] [expr {$corridor_ux - $inset}] $straps $keep]

place_south pll_a [lrange $left 0 0] 1 $dbu $core_ly
place_south pll_b [lrange $right 1 1] 1 $dbu $core_ly

set stride [expr {max(2, min(4, ([llength $left] - 2) / [llength $corridor_west]))}]
place_south $corridor_west [lrange $left 2 end] $stride $dbu $core_ly
set stride [expr {max(2, min(4, ([llength $right] - 3) / [llength $corridor_east]))}]
place_south $corridor_east [lrange $right 3 end] $stride $dbu $core_ly

# Strips
set strip_lx [expr {$core_lx + $margin}]
set strip_ux [expr {$core_lx + $strip_south - $margin}]
set tracks [free_m5_tracks $block $strip_lx $strip_ux $straps $keep]
place_south $strip_west $tracks [expr {[llength $tracks] / [llength $strip_west]}] $dbu $core_ly

set strip_lx [expr {$core_ux - $strip_south + $margin}]
set strip_ux [expr {$core_ux - $margin}]
set tracks [free_m5_tracks $block $strip_lx $strip_ux $straps $keep]
place_south $strip_east $tracks [expr {[llength $tracks] / [llength $strip_east]}] $dbu $core_ly

puts [format "Pins south %4d on M5, corridor %.3f to %.3f um" \
    [expr {[llength $corridor_centre] + [llength $corridor_west] + [llength $corridor_east] + [llength $strip_west] + [llength $strip_east]}] \
    [expr {$corridor_lx / double($dbu)}] [expr {$corridor_ux / double($dbu)}]]
