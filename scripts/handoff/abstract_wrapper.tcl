# ----------------------------------------------------------------------------
# abstract_wrapper.tcl  Port slacks of the timing abstract in a wrapper
# ----------------------------------------------------------------------------

set abstract $::env(CHECK_ABSTRACT)
set boundary $::env(CHECK_BOUNDARY)
set out      $::env(CHECK_OUT)

read_liberty $abstract
set cell [get_lib_cells -quiet */ftu]
if {[llength $cell] != 1} {
    error "wrapper: $abstract holds no cell ftu"
}

# A top with one instance of the block, each pin on a port of its name
set buses   {}
set scalars {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        lappend scalars $name
        dict set directions $name $direction
    }
}
# A bus is listed once whole and once by bit
set scalars [lmap name $scalars {
    if {[dict exists $buses $name]} {
        continue
    }
    set name
}]
set names [concat $scalars [dict keys $buses]]

set channel [open $out/wrapper.v w]
puts $channel "module wrapper ([join $names {, }]);"
foreach name $scalars {
    puts $channel "  [dict get $directions $name] $name;"
}
dict for {base bits} $buses {
    puts $channel "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
puts $channel "  ftu u_ftu ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $out/wrapper.v
link_design wrapper
source $boundary
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

source [file join [file dirname [info script]] port_slacks.tcl]
set dead_ends [port_slacks $out/abstract_ports.tsv]
puts "Wrapper: $dead_ends dead ends"
