# ----------------------------------------------------------------------------
# gatesim_scan_mux_clear.tcl  Scan clock mux cleared by rst_core_n alone
# ----------------------------------------------------------------------------

# tclsh gatesim_scan_mux_clear.tcl IN OUT rewrites a netlist so that the
# flops of the scan clock mux are cleared by rst_core_n whatever scan_mode
# is. A capture with rst_core_n low then loses its clock, and the scan shift
# check must fail on the flops that see no capture edge.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh gatesim_scan_mux_clear.tcl IN OUT"
    exit 1
}
lassign $argv input output

set file [open $input]
set text [read $file]
close $file

# The clear net is the set input of the first synchronizer stage
set sync_pattern {\\u_clocking\.u_scan_mux\.u_leg1_sync\s+\(([^;]*)\);}
if {![regexp $sync_pattern $text -> pins] || ![regexp {\.SETN\((\S+?)\)} $pins -> clear_net]} {
    puts stderr "gatesim_scan_mux_clear: no scan mux synchronizer in $input"
    exit 1
}

set changed 0
set result ""
set start 0
set block_pattern {\\u_clocking\.u_scan_mux\.u_leg[01]_\w+\s+\([^;]*\);}
foreach range [regexp -all -inline -indices $block_pattern $text] {
    lassign $range first last
    set block [string range $text $first $last]
    incr changed [llength [regexp -all -inline -indices [string map {. \\.} "\\($clear_net\\)"] $block]]
    set block [string map [list "($clear_net)" "(rst_core_n)"] $block]
    append result [string range $text $start [expr {$first - 1}]] $block
    set start [expr {$last + 1}]
}
append result [string range $text $start end]

if {$changed == 0} {
    puts stderr "gatesim_scan_mux_clear: clear net $clear_net not found on the scan mux flops"
    exit 1
}
set file [open $output w]
puts -nonewline $file $result
close $file
puts "gatesim_scan_mux_clear: $changed pins moved from $clear_net to rst_core_n"
