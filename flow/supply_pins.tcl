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
