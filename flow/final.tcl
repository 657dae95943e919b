# ----------------------------------------------------------------------------
# final.tcl  Final database, DEF and netlist of the routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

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
