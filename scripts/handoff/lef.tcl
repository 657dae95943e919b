# ----------------------------------------------------------------------------
# lef.tcl  LEF abstract of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set database [handoff_require HANDOFF_DATABASE]
set lef_file [handoff_require HANDOFF_LEF]

read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# Coordinates from the die's lower left corner, in microns
proc um {value origin} {
    return [format %.3f [expr {double($value - $origin) / $::dbu}]]
}

proc rect_line {x1 y1 x2 y2} {
    return "        RECT  [um $x1 $::die_x1] [um $y1 $::die_y1] [um $x2 $::die_x1] [um $y2 $::die_y1] ;"
}

set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers     {M8 M9}
set reserved_layer    M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins keep the boxes that the DEF places. Supply pins take their M9
# pin boxes and every M8 and M9 strap of their net, cut to the die.
set pins      {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    dict set pins [$bterm getName] $bterm
}

set pin_text {}
foreach name [lsort -dictionary [dict keys $pins]] {
    set bterm [dict get $pins $name]
    set net   [$bterm getNet]
    set kind  [$bterm getSigType]
    set shapes {}

    if {$kind in {POWER GROUND}} {
        set use $kind
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} {
                    continue
                }
                set x1 [expr {max([$box xMin], $die_x1)}]
                set y1 [expr {max([$box yMin], $die_y1)}]
                set x2 [expr {min([$box xMax], $die_x2)}]
                set y2 [expr {min([$box yMax], $die_y2)}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend shapes $layer $x1 $y1 $x2 $y2
                }
            }
        }
    } else {
        set use [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $shapes] == 0} {
        error "lef: pin $name has no shape"
    }

    # One LAYER statement per layer, shapes in a fixed order
    set by_layer {}
    foreach {layer x1 y1 x2 y2} $shapes {
        dict lappend by_layer $layer [list $x1 $y1 $x2 $y2]
    }
    lappend pin_text "  PIN $name"
    lappend pin_text "    DIRECTION [$bterm getIoType] ;"
    lappend pin_text "    USE $use ;"
    lappend pin_text "    PORT"
    foreach layer [lsort -dictionary [dict keys $by_layer]] {
        lappend pin_text "      LAYER $layer ;"
        foreach box [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique [dict get $by_layer $layer]]]] {
            lappend pin_text [rect_line {*}$box]
        }
    }
    lappend pin_text "    END"
    lappend pin_text "  END $name"
}

# ----------------------------------------------------------------------------
# Obstructions on M1 to M6
# ----------------------------------------------------------------------------

# Each layer is obstructed over the die except the pins on it. Every pin
# lies on an edge, so the die splits into one band along each edge, as deep
# as that edge's deepest pin, and the inside. The bands along the south and
# north edges run the full width, those along the west and east edges between
# them. A band is obstructed between its pins and behind shallower ones.
proc edge_of {box} {
    lassign $box x1 y1 x2 y2
    set edges {}
    if {$x1 == $::die_x1} { lappend edges west }
    if {$x2 == $::die_x2} { lappend edges east }
    if {$y1 == $::die_y1} { lappend edges south }
    if {$y2 == $::die_y2} { lappend edges north }
    if {[llength $edges] != 1} {
        error "lef: a pin box ([join $box { }]) touches [llength $edges] die edges, not one"
    }
    return [lindex $edges 0]
}

# Gaps between the pins of one band, along its length from low to high
proc band_gaps {low high spans} {
    set gaps {}
    set at $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from < $at} {
            error "lef: pin boxes overlap along an edge at [um $from 0]"
        }
        if {$from > $at} {
            lappend gaps [list $at $from]
        }
        set at $to
    }
    if {$at < $high} {
        lappend gaps [list $at $high]
    }
    return $gaps
}

proc layer_obstruction {boxes} {
    set depth [dict create west 0 east 0 south 0 north 0]
    set on_edge [dict create west {} east {} south {} north {}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set edge [edge_of $box]
        dict lappend on_edge $edge $box
        switch $edge {
            west  { set reach [expr {$x2 - $::die_x1}] }
            east  { set reach [expr {$::die_x2 - $x1}] }
            south { set reach [expr {$y2 - $::die_y1}] }
            north { set reach [expr {$::die_y2 - $y1}] }
        }
        dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
    }
    set west  [expr {$::die_x1 + [dict get $depth west]}]
    set east  [expr {$::die_x2 - [dict get $depth east]}]
    set south [expr {$::die_y1 + [dict get $depth south]}]
    set north [expr {$::die_y2 - [dict get $depth north]}]

    set rects [list [list $west $south $east $north]]

    # South and north bands
    foreach {edge y1 y2} [list south $::die_y1 $south north $north $::die_y2] {
        if {$y1 == $y2} {
            continue
        }
        set spans {}
        foreach box [dict get $on_edge $edge] {
            lassign $box bx1 by1 bx2 by2
            if {$by1 < $y1 || $by2 > $y2} {
                error "lef: a $edge pin box leaves its band"
            }
            lappend spans [list $bx1 $bx2]
            if {$edge eq "south" && $by2 < $y2} { lappend rects [list $bx1 $by2 $bx2 $y2] }
            if {$edge eq "north" && $by1 > $y1} { lappend rects [list $bx1 $y1 $bx2 $by1] }
        }
        foreach gap [band_gaps $::die_x1 $::die_x2 $spans] {
            lappend rects [list [lindex $gap 0] $y1 [lindex $gap 1] $y2]
        }
    }

    # West and east bands
    foreach {edge x1 x2} [list west $::die_x1 $west east $east $::die_x2] {
        if {$x1 == $x2} {
            continue
        }
        set spans {}
        foreach box [dict get $on_edge $edge] {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 < $x1 || $bx2 > $x2 || $by1 < $south || $by2 > $north} {
                error "lef: a $edge pin box leaves its band"
            }
            lappend spans [list $by1 $by2]
            if {$edge eq "west" && $bx2 < $x2} { lappend rects [list $bx2 $by1 $x2 $by2] }
            if {$edge eq "east" && $bx1 > $x1} { lappend rects [list $x1 $by1 $bx1 $by2] }
        }
        foreach gap [band_gaps $south $north $spans] {
            lappend rects [list $x1 [lindex $gap 0] $x2 [lindex $gap 1]]
        }
    }
    return $rects
}

# ----------------------------------------------------------------------------
# Reserved M7 stripes
# ----------------------------------------------------------------------------

# The floorplan records each reserved stripe as a routing obstruction on M7
# across the core. Every stripe must cross the die from south to north, so
# that a trunk of the top can pass the block in it.
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
    }
    if {[$box yMin] > $die_y1 || [$box yMax] < $die_y2} {
        error "lef: the M7 stripe at x [um [$box xMin] $die_x1] does not cross the die"
    }
    lappend stripes [list [expr {max([$box xMin], $die_x1)}] [expr {min([$box xMax], $die_x2)}]]
}
if {[llength $stripes] == 0} {
    error "lef: the database records no reserved M7 stripe"
}
if {[dict exists $pin_boxes $reserved_layer]} {
    error "lef: pins on $reserved_layer, where the stripes leave no room for them"
}

set reserved 0
set m7_rects {}
foreach gap [band_gaps $die_x1 $die_x2 $stripes] {
    lappend m7_rects [list [lindex $gap 0] $die_y1 [lindex $gap 1] $die_y2]
}
foreach stripe $stripes {
    incr reserved [expr {[lindex $stripe 1] - [lindex $stripe 0]}]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set width  [um $die_x2 $die_x1]
set height [um $die_y2 $die_y1]
set share  [format %.1f [expr {100.0 * $reserved / ($die_x2 - $die_x1)}]]

set channel [open $lef_file.new w]
puts $channel "# ----------------------------------------------------------------------------"
puts $channel "# [file tail $lef_file]  Abstract of the routed block ftu"
puts $channel "# ----------------------------------------------------------------------------"
puts $channel ""
puts $channel "# Generated by scripts/handoff/lef.tcl from the final database; do not edit."
puts $channel "#"
puts $channel "# M1 to M6 are obstructed over the die except at the pins. M7 is obstructed"
puts $channel "# except in [llength $stripes] reserved stripes ($share% of the width), which hold no shape"
puts $channel "# of the block: the top sees their M7 tracks free from the south edge to the"
puts $channel "# north edge and routes its north-south trunks in them. M8 and M9 hold only"
puts $channel "# the supply pins, which are the block's straps on those layers."
puts $channel ""
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "UNITS"
puts $channel "  DATABASE MICRONS $dbu ;"
puts $channel "END UNITS"
puts $channel ""
puts $channel "MACRO ftu"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN ftu 0 0 ;"
puts $channel "  SIZE $width BY $height ;"
puts $channel "  SYMMETRY X Y ;"
puts $channel [join $pin_text \n]
puts $channel "  OBS"
foreach layer $obstructed_layers {
    if {$layer eq $reserved_layer} {
        set rects $m7_rects
    } elseif {[dict exists $pin_boxes $layer]} {
        set rects [layer_obstruction [dict get $pin_boxes $layer]]
    } else {
        set rects [list [list $die_x1 $die_y1 $die_x2 $die_y2]]
    }
    puts $channel "    LAYER $layer ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
        puts $channel [rect_line {*}$box]
    }
}
puts $channel "  END"
puts $channel "END ftu"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
file rename -force $lef_file.new $lef_file

puts [format "LEF: %d pins, %d reserved M7 stripes, %s by %s um" [dict size $pins] [llength $stripes] $width $height]
