# ----------------------------------------------------------------------------
# pins.tcl  Pin sides, layers and order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]

# Descriptors west and export east, both on M4 and M6 in bit order, with the
# handshake pins first. Everything else on the south edge on M5, with pll_a
# and pll_b next to each other.
proc expected_side {name} {
    if {[string match desc_* $name]} {
        return west
    }
    if {[string match exp_* $name]} {
        return east
    }
    return south
}

proc edge_rank {name} {
    foreach {scalar rank} {desc_valid 0 desc_ready 1 exp_valid 0 exp_ready 1} {
        if {$name eq $scalar} {
            return $rank
        }
    }
    if {![regexp {\[(\d+)\]$} $name -> bit]} {
        return -1
    }
    return [expr {2 + $bit}]
}

set misplaced {}
set edges [dict create west {} east {} south {}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name  [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set expected [expected_side $name]
    if {$side ne $expected} {
        lappend misplaced "$name on the $side edge"
        continue
    }
    if {($side eq "south" && $layer ne "M5") || ($side ne "south" && $layer ni {M4 M6})} {
        lappend misplaced "$name on $layer"
    }
    set position [expr {$side eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    dict lappend edges $side [list $name $position]
}
if {$ports == 0} {
    measure_abort "$measure_def has no signal ports"
}

# Order along the west and east edges, south to north
foreach side {west east} {
    set ordered [lsort -integer -index 1 [dict get $edges $side]]
    set previous -1
    set breaks 0
    foreach pin $ordered {
        set rank [edge_rank [lindex $pin 0]]
        if {$rank <= $previous} {
            incr breaks
            lappend misplaced "[lindex $pin 0] out of order on the $side edge"
        }
        set previous $rank
    }
    puts [format "  %-5s %4d pins from %s to %s, %d out of order" $side [llength $ordered] \
        [lindex $ordered 0 0] [lindex $ordered end 0] $breaks]
}

# pll_a and pll_b neighbours on the south edge
set south [lmap pin [lsort -integer -index 1 [dict get $edges south]] {lindex $pin 0}]
set a [lsearch -exact $south pll_a]
set b [lsearch -exact $south pll_b]
if {$a < 0 || $b < 0 || abs($a - $b) != 1} {
    lappend misplaced "pll_a and pll_b are not neighbours on the south edge"
}
puts [format "  south %4d pins, pll_a and pll_b at places %d and %d" [llength $south] $a $b]

foreach item [lrange $misplaced 0 19] {
    puts "  misplaced: $item"
}
measure_result pin_faults [llength $misplaced] pins 0 [expr {[llength $misplaced] == 0}]
measure_exit
