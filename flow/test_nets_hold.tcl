# ----------------------------------------------------------------------------
# test_nets_hold.tcl  The fast mode's test pin constants set again
# ----------------------------------------------------------------------------

# test_nets.tcl lifted them ahead of the repair on global-route wires; the
# stage then writes its constraints from the session, which later stages
# read, so they are set back to the fast mode's values first.
foreach {port value} {scan_en 0 scan_mode 0} {
    set_case_analysis $value [get_ports $port]
    puts "Test nets: case analysis $value on $port set again"
}
