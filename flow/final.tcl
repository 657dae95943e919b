# ----------------------------------------------------------------------------
# final.tcl  Final database, DEF and netlist of the routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Vt flavours of the clock root cells from the trim, each of the same
# footprint and pins, so no wire moves
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $::env(ROOT_SWAPS)]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {[llength $line] != 2 || $inst eq "NULL" || $master eq "NULL"} {
        error "final: root swap '$line' names no instance or master"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
        error "final: $name cannot take $master_name"
    }
    $inst setDoNotTouch $kept
    puts "Final: $name is $master_name"
}
close $channel

# Supply pins of the cells that repair, the tree and the fillers added
global_connect

# Nothing is written from a design that fails its own checks. The DEF is
# written before any extraction, which would drop the router's patches.
check_placement
source [file join [file dirname [info script]] .. tools pnr_procs.tcl]
set faults [wiring_faults]
if {$faults} {
    error "final: the wiring check finds $faults faults"
}

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db      $final_dir/ftu.odb
write_def     $final_dir/ftu.def
write_verilog -remove_cells [find_physical_only_masters] $final_dir/ftu.v
