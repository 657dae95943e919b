# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed DEF for the README
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Macros, cells and the reserved M7 stripes
gui::set_display_controls "Layers/*"              visible false
gui::set_display_controls "Nets/*"                visible false
gui::set_display_controls "Tracks/*"              visible false
gui::set_display_controls "Instances/*"           visible true
gui::set_display_controls "Misc/Instances/Names"  visible false
gui::set_display_controls "Layers/M7"             visible true

# Cells coloured by unit. The two rows of banks share four colours, and the
# units of the middle band take the other four.
set groups {u_ingress 4 u_hash 5 u_dispatch 5 u_scanner 5 u_export 6 u_egress 6 u_regs 7 u_clocking 7}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        gui::highlight_inst $name [expr {$bank % 4}]
    } elseif {[regexp {^\\?(u_[a-z]+)} $name -> unit] && [dict exists $groups $unit]} {
        gui::highlight_inst $name [dict get $groups $unit]
    }
}

# Spare cells selected, which draws them in the selection's colour on top
# (architecture, spare cells and ECOs)
gui::selection_add_insts spare_*

# The whole die, since offscreen there is no view to take the area from
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(WIDTH) -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(PNG)
exit
