# ----------------------------------------------------------------------------
# test_nets.tcl  The test pins' nets free for the repairs ahead of routing
# ----------------------------------------------------------------------------

# The flow times the fast mode, which holds scan_en and scan_mode at 0 by
# case analysis. The timer gives a net under a constant no slew, so the
# placer's buffering, the placement repair and the repair on global-route
# wires saw the scan enable tree at 0 ps and left an INVx1 driving twelve
# SE pins (run record r07, section 1). Sourced ahead of those steps, this
# lifts the two constants in the session, so that their trees are repaired
# for slew, capacitance and fanout like any other net. Neither port has an
# input delay in the fast mode, so no timing path changes. The stage's
# constraints file is written from the session only after global routing,
# where test_nets_hold.tcl sets the constants again first.

# The fast mode's values, checked before they are lifted
set ftu_test_constants {scan_en 0 scan_mode 0}

proc ftu_port_value {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "test_nets: no port $port"
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]]] {
        if {[get_property $pin direction] eq "input"} {
            return [sta::pin_sim_logic_value $pin]
        }
    }
    error "test_nets: port $port drives no cell"
}

foreach {port value} $ftu_test_constants {
    set held [ftu_port_value $port]
    if {$held ne $value} {
        error "test_nets: $port reads $held, not the fast mode's $value"
    }
    unset_case_analysis [get_ports $port]
    puts "Test nets: case analysis $value on $port lifted for repair"
}
