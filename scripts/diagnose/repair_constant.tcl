# ----------------------------------------------------------------------------
# repair_constant.tcl  The placement repair with scan_en's constant in or lifted
# ----------------------------------------------------------------------------

# Diagnosis for run record r07, section 1. Run as the flow's own 'run'
# target on a layout work folder, it loads the database after global
# placement, as the placement repair does, reports the slew at the output of
# one named cell (DIAG_CELL) and the count of slew violations, runs the
# repair, and reports both again. With LIFT=1 the case analysis on scan_en
# and scan_mode is lifted first.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(LIFT)} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    puts "Diagnosis: case analysis on scan_en and scan_mode lifted"
}

proc cell_report {when} {
    set cell $::env(DIAG_CELL)
    set output [get_pins $cell/Y]
    puts [format "Diagnosis %s: %s %s, slew at its output %.1f ps, %d pins on its net, %d slew violations" \
        $when $cell [get_property [get_cells $cell] ref_name] [get_property $output slew_max] \
        [llength [get_pins -of_objects [get_nets -of_objects $output]]] [sta::max_slew_violation_count]]
}

cell_report before
repair_design -verbose
cell_report after
