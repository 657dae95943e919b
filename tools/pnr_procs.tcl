# ----------------------------------------------------------------------------
# pnr_procs.tcl  Router checks and extraction in the layout tool
# ----------------------------------------------------------------------------

# Opens, shorts and dangling wire, counted by the router's own check
proc wiring_faults {} {
    return [check_wiring]
}

# The router's design-rule check on the wires as they stand
proc router_markers_report {file} {
    detailed_route -check_only -output_drc $file -verbose 0
}

# Extraction of the routed wires for timing
proc extract_routed {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
