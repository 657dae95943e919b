# ----------------------------------------------------------------------------
# port_path.tcl  Paths of one port as the hand-off views time them
# ----------------------------------------------------------------------------

# Reads a routed database and its extracted parasitics as liberty.tcl does
# for the timing abstracts (one corner, the mode's constraints without
# driving cells), and reports the setup and hold paths from the port
# DIAGNOSE_PORT with every net's load and slew and the capture clock's
# path to the register, expanded. Run on two layouts, the reports show
# which stage of a port path moved; spef_nets.py then gives the moved
# nets' parasitics and coupling partners. Used for the abstract shift of release 1.5's
# desc_data[560] (run record r10, section 5).

source [file join [file dirname [info script]] .. handoff libraries.tcl]

set mode     [handoff_require HANDOFF_MODE]
set corner   [handoff_require HANDOFF_CORNER]
set database [handoff_require HANDOFF_DATABASE]
set spef     [handoff_require HANDOFF_SPEF]
set port     [handoff_require DIAGNOSE_PORT]
set out      [handoff_require DIAGNOSE_OUT]

handoff_read_liberty $corner
read_db $database
handoff_timer_setup
read_spef $spef
handoff_read_constraints $mode
read_spef $spef

if {[get_ports -quiet $port] eq ""} {
    error "port_path: no port $port"
}

set fields {capacitance slew input_pins nets fanout}
set report [open $out w]
foreach {kind delay} {setup max hold min} {
    puts $report "==== $kind path from $port ($mode, $corner)"
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "port_path: no $kind path from $port"
    }
    close $report
    report_checks -from [get_ports $port] -path_delay $delay -fields $fields \
        -format full_clock_expanded -digits 2 >> $out
    set report [open $out a]
}
close $report

puts "PORT_PATH: setup and hold paths of $port written to $out"
