# ----------------------------------------------------------------------------
# macro_place.tcl  Bank macros in two rows, facing across channels
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] columns.tcl]

# ----------------------------------------------------------------------------
# Banks from the hierarchy
# ----------------------------------------------------------------------------

# Each engine owns its macros, so a macro's bank is the g_bank index in its
# flat name.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $macro_master} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "macro_place: [$inst getName] belongs to no bank"
    }
    dict lappend banks $bank $inst
}

set bank_ids [lsort -integer [dict keys $banks]]
set bank_count [llength $bank_ids]
for {set i 0} {$i < $bank_count} {incr i} {
    if {[lindex $bank_ids $i] != $i} {
        error "macro_place: banks $bank_ids are not numbered from 0"
    }
}

# Pairs in bank order, two for a bank of four macros
set pairs {}
foreach bank $bank_ids {
    set members {}
    foreach inst [dict get $banks $bank] {
        lappend members [list [$inst getName] $inst]
    }
    if {[llength $members] != $macro_count / $bank_count || [llength $members] % 2 != 0} {
        error "macro_place: bank $bank holds [llength $members] macros"
    }
    foreach {west_macro east_macro} [lsort -dictionary -index 0 $members] {
        lappend pairs [list $bank [lindex $west_macro 1] [lindex $east_macro 1]]
    }
}

# ----------------------------------------------------------------------------
# Orientations from the macro's pins
# ----------------------------------------------------------------------------

# In R0 the signal pins lie on one long edge, and the clock pin at one end.
set pins_west ""
set clock_top ""
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set west_side [expr {[$box xMin] < $macro_width / 2}]
    if {$pins_west eq ""} {
        set pins_west $west_side
    } elseif {$pins_west != $west_side} {
        error "macro_place: $::env(MACRO_NAME) has signal pins on both long edges"
    }
    if {[$mterm getName] eq "clk"} {
        set clock_top [expr {[$box yMin] > $macro_height / 2}]
    }
}
if {$clock_top eq ""} {
    error "macro_place: $::env(MACRO_NAME) has no pin clk"
}

# Pins face the channel, and the clock end faces the core edge, so that the
# read data pins at the other end lie next to the middle band, where their
# loads are. With the read pins at the far end of the channels, their loads
# sat at the core edge and their nets crossed the macros on M6, which
# overflowed there (run record r05, section 6).
set orientations {0,0 R0 1,0 MY 0,1 MX 1,1 R180}
set flip(north,west) [format "%d,%d" $pins_west [expr {!$clock_top}]]
set flip(north,east) [format "%d,%d" [expr {!$pins_west}] [expr {!$clock_top}]]
set flip(south,west) [format "%d,%d" $pins_west $clock_top]
set flip(south,east) [format "%d,%d" [expr {!$pins_west}] $clock_top]
foreach row {north south} allowed {{R0 MY} {MX R180}} {
    foreach side {west east} {
        set orient($row,$side) [dict get $orientations $flip($row,$side)]
        if {$orient($row,$side) ni $allowed} {
            error "macro_place: the $side macros of the $row row would be $orient($row,$side)"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set m4_grid  [$block findTrackGrid [$tech findLayer M4]]
set m4_lines [$m4_grid getGridY]
set m4_first [lindex $m4_lines 0]
set m4_step  [expr {[lindex $m4_lines 1] - [lindex $m4_lines 0]}]

# Offset of a macro's clock pin from the nearest M4 track below it
proc track_offset {inst first step} {
    set box [[$inst findITerm clk] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($y - $first) % $step}]
}

# The macro rows stand a strip off the north and south core edges, whose
# rows beyond the macros' halo take the SRAM clock buffers beside the clock
# pins (cts_post.tcl).
set edge_strip [expr {round($::env(MACRO_EDGE_STRIP) * $dbu)}]

set index 0
foreach pair $pairs {
    lassign $pair bank west_macro east_macro
    if {$index < $pairs_per_row} {
        set row   north
        set slot  $index
        set start [expr {$core_lx + $strip_north}]
        set y     [expr {$core_uy - $edge_strip - $macro_height}]
    } else {
        set row   south
        set slot  [expr {$index - $pairs_per_row}]
        set start [expr {$core_lx + $strip_south}]
        set y     [expr {$core_ly + $edge_strip}]
        if {$slot >= $pairs_per_row / 2} {
            incr start $corridor
        }
    }
    set x [expr {$start + $slot * $pair_width}]

    foreach inst [list $west_macro $east_macro] side {west east} {
        $inst setOrient $orient($row,$side)
        $inst setLocation $x $y
        set offset [track_offset $inst $m4_first $m4_step]
        if {$offset != 0} {
            if {$row eq "north"} {
                $inst setLocation $x [expr {$y - $offset}]
            } else {
                $inst setLocation $x [expr {$y + $m4_step - $offset}]
            }
        }
        $inst setPlacementStatus FIRM
        incr x [expr {$macro_width + $channel}]
    }

    # Channel kept free of cells
    set west_box [$west_macro getBBox]
    create_blockage -region [list \
        [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
        [expr {([$west_box xMax] + $channel) / double($dbu)}] [expr {[$west_box yMax] / double($dbu)}]]

    puts [format "Bank %d %-5s %-4s %-4s at %8.3f %8.3f  %s  %s" $bank $row \
        $orient($row,west) $orient($row,east) [expr {[$west_box xMin] / double($dbu)}] \
        [expr {[$west_box yMin] / double($dbu)}] [$west_macro getName] [$east_macro getName]]
    incr index
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Strips, macros, channels and corridor add up to the core width.
foreach row {north south} {
    set boxes {}
    foreach pair $pairs {
        foreach inst [lrange $pair 1 2] {
            set box [$inst getBBox]
            set in_row [expr {$row eq "north" ? [$box yMax] > $core_ly + $core_height / 2 : [$box yMin] < $core_ly + $core_height / 2}]
            if {$in_row} {
                lappend boxes [list [$box xMin] [$box xMax]]
            }
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set west_strip [expr {[lindex $boxes 0 0] - $core_lx}]
    set east_strip [expr {$core_ux - [lindex $boxes end 1]}]
    set sum [expr {$west_strip + $east_strip}]
    set gaps {}
    set last ""
    foreach box $boxes {
        if {$last ne ""} {
            lappend gaps [expr {[lindex $box 0] - $last}]
            incr sum [lindex $gaps end]
        }
        incr sum [expr {[lindex $box 1] - [lindex $box 0]}]
        set last [lindex $box 1]
    }
    if {$sum != $core_width} {
        error "macro_place: the $row row adds up to $sum units, the core is $core_width"
    }
    set expected {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        if {$i % 2} {
            lappend expected $channel
        } elseif {$row eq "south" && $i == [llength $boxes] / 2} {
            lappend expected $corridor
        } else {
            lappend expected 0
        }
    }
    if {$gaps ne $expected} {
        error "macro_place: gaps in the $row row are $gaps, expected $expected"
    }
    set strip_least [expr {round(($::env(ROW_MIN_WIDTH) + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
    if {$west_strip < $strip_least || $east_strip < $strip_least} {
        error "macro_place: the $row strips leave rows under $::env(ROW_MIN_WIDTH) um"
    }
    puts [format "Row %-5s strips %.3f + %.3f um, %d macros, gaps %s, sum %.3f um" $row \
        [expr {$west_strip / double($dbu)}] [expr {$east_strip / double($dbu)}] [llength $boxes] \
        $gaps [expr {$sum / double($dbu)}]]
}

# Pins on the M4 tracks
foreach pair $pairs {
    foreach inst [lrange $pair 1 2] {
        if {[track_offset $inst $m4_first $m4_step] != 0} {
            error "macro_place: pins of [$inst getName] are off the M4 tracks"
        }
    }
}
