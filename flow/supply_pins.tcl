# ----------------------------------------------------------------------------
# supply_pins.tcl  Block supply pins on M9 alone
# ----------------------------------------------------------------------------

# The grid builder also makes pin shapes where rails and straps meet the die
# edge, which the top would read as supply pins on M1 to M8. Each supply pin
# is built again from its M9 shapes, cut to the die, which the straps overrun
# by a few nanometres.
set block [ord::get_db_block]
set die   [$block getDieArea]
set m9    [[[ord::get_db] getTech] findLayer M9]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m9} {
                lappend kept [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
            } else {
                incr dropped
            }
        }
        odb::dbBPin_destroy $bpin
    }
    if {[llength $kept] == 0} {
        error "supply_pins: [$bterm getName] has no shape on M9"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $kept {
        odb::dbBox_create $bpin $m9 {*}$box
    }
    $bpin setPlacementStatus FIRM
    puts "Supply pins: [$bterm getName] keeps [llength $kept] M9 shapes, $dropped below dropped"
}

# M9 straps cut to the die like the pins. The rails on M1 and M2 stay
# centred on the die edge, as the rows' cells have them.
set trimmed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set x1 [expr {max([$box xMin], [$die xMin])}]
            set y1 [expr {max([$box yMin], [$die yMin])}]
            set x2 [expr {min([$box xMax], [$die xMax])}]
            set y2 [expr {min([$box yMax], [$die yMax])}]
            if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType] \
                [$box getDirection]
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
puts "Supply pins: $trimmed M9 strap shapes cut to the die"
