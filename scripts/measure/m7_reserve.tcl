# ----------------------------------------------------------------------------
# m7_reserve.tcl  M7 tracks left to the chip's north-south trunks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set limit [expr {100.0 / 3}]

set tech [[ord::get_db] getTech]
set m7   [$tech findLayer M7]
set core [$block getCoreArea]
if {$m7 eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
    measure_abort "no vertical M7 in the technology"
}

# Reserved stripes are M7 routing blockages over the full core height
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}

set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
    measure_abort "$measure_def has no M7 tracks"
}
set total 0
set reserved 0
foreach x [$grid getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} {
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
if {$total == 0} {
    measure_abort "no M7 track crosses the core"
}

# Nothing of the block may use a stripe: supply wiring, signal wires and
# the vias that land on M7. Special wiring is read from the database, and
# signal routing from the DEF's NETS section.
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [$shape getTechLayer]]
    }
    if {[$shape getTechVia] ne "NULL"} {
        set via [$shape getTechVia]
    } else {
        set via [$shape getBlockVia]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc in_stripe {stripes x1 x2} {
    foreach stripe $stripes {
        if {$x2 > [lindex $stripe 0] && $x1 < [lindex $stripe 1]} {
            return 1
        }
    }
    return 0
}

set intrusions 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {$m7 in [shape_layers $shape] && [in_stripe $stripes [$shape xMin] [$shape xMax]]} {
                incr intrusions
            }
        }
    }
}

# Vias that touch M7, by name
set m7_vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
    if {$m7 in [list [$via getBottomLayer] [$via getTopLayer]]} {
        lappend m7_vias [$via getName]
    }
}

# A routed statement is a layer, points and vias; a point may repeat a
# coordinate of the one before it as '*'.
set half_width [expr {[$m7 getWidth] / 2}]
set channel [open $measure_def]
set in_nets 0
set routed_segments 0
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS\s} $line]
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
        continue
    }
    incr routed_segments
    regsub -all {RECT\s*\([^)]*\)} $rest {} rest
    set x ""
    set y ""
    set xs {}
    foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
        if {$px ne "*"} {
            set x $px
        }
        if {$py ne "*"} {
            set y $py
        }
        lappend xs $x
    }
    if {[llength $xs] == 0} {
        measure_abort "[file tail $measure_def]: routed statement without points: $line"
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    if {$layer eq "M7" && [llength $xs] > 1 && [in_stripe $stripes [expr {$x1 - $half_width}] [expr {$x2 + $half_width}]]} {
        incr intrusions
    }
    foreach {- name} [regexp -all -inline {\)\s+([A-Za-z]\S*)} $rest] {
        if {$name in $m7_vias && [in_stripe $stripes [expr {$x - $half_width}] [expr {$x + $half_width}]]} {
            incr intrusions
        }
    }
}
close $channel
if {!$in_nets} {
    measure_abort "[file tail $measure_def] has no NETS section"
}

set share [expr {100.0 * $reserved / $total}]
puts [format "  %d stripes over the full core height hold %d of %d M7 tracks, a third is %d" \
    [llength $stripes] $reserved $total [expr {($total + 2) / 3}]]
puts "  $routed_segments routed statements read, $intrusions wires or vias of the block on M7 inside the stripes"

# At least a third of the tracks, counted whole
set ok [expr {3 * $reserved >= $total && $intrusions == 0}]
measure_result m7_reserved [format %.1f $share] % [format %.1f $limit] $ok
measure_exit
