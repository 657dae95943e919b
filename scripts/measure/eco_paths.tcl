# ----------------------------------------------------------------------------
# eco_paths.tcl  Timing, slew and load of an ECO's cells and nets
# ----------------------------------------------------------------------------

# Run with MEASURE_MODE set, both corners, and MEASURE_ECO_REPORT naming the
# eco.rpt of the variant in MEASURE_DEF. Gives the worst setup and hold
# slack of every path that starts at, passes or ends at a cell of the change,
# and the largest slew and the load of each net that the change made or
# touched. A change whose report names no cell fails.

source [file join [file dirname [info script]] load.tcl]
load_parasitics
suppress_message STA 1010

set report_file [measure_env MEASURE_ECO_REPORT]
if {![file readable $report_file]} {
    measure_abort "cannot read the change report $report_file"
}

# Cells and nets of the change
set eco_cells {}
set eco_nets {}
set channel [open $report_file]
set section ""
while {[gets $channel line] >= 0} {
    if {[string match "Mapping*" $line]} {
        set section mapping
        continue
    }
    if {[string match "Nets rerouted:*" $line]} {
        set section nets
        continue
    }
    if {$line eq "" || [string match "Pin moves*" $line] || [string match "Other nets*" $line]} {
        set section ""
        continue
    }
    if {$section eq "mapping" && [regexp {^\s+(\w+)\s+(\w+)\s+(spare_\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+$} $line -> name kind spare]} {
        lappend eco_cells [list $name $kind $spare]
    } elseif {$section eq "nets" && [regexp {^\s+(\S+)\s+(\d+) pins\s+[0-9.]+ um\s+(.*)$} $line -> net pins origin]} {
        lappend eco_nets [list $net $pins $origin]
    }
}
close $channel
if {[llength $eco_cells] == 0 || [llength $eco_nets] == 0} {
    measure_abort "$report_file lists no mapped cell or no net"
}

# The kit's Liberty gives time in ps and capacitance in fF.
proc ps {value} {
    return [format %.1f $value]
}

# Worst path through each cell, by its pins
set worst_setup ""
set worst_hold ""
puts "Paths of the change's cells, mode $measure_mode"
puts [format "  %-14s %-22s %-3s %10s %10s   %s" cell spare corner "setup ps" "hold ps" "worst setup endpoint"]
foreach cell $eco_cells {
    lassign $cell name kind spare
    set instance [get_cells -quiet $spare]
    if {[llength $instance] == 0} {
        measure_abort "no instance $spare in $measure_def"
    }
    set pins [get_pins -quiet -of_objects $instance -filter "direction == output"]
    if {[string match sdfh* $kind]} {
        set pins [get_pins -quiet -of_objects $instance]
    }
    foreach corner $corners {
        set setup ""
        set hold ""
        set endpoint "-"
        foreach path [find_timing_paths -through $pins -path_delay max -corner $corner -group_path_count 1] {
            set setup [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
        foreach path [find_timing_paths -through $pins -path_delay min -corner $corner -group_path_count 1] {
            set hold [get_property $path slack]
        }
        if {$setup eq "" && $hold eq ""} {
            puts [format "  %-14s %-22s %-3s %10s %10s   %s" $name $spare $corner_tag($corner) - - "no constrained path in this mode"]
            continue
        }
        puts [format "  %-14s %-22s %-3s %10s %10s   %s" $name $spare $corner_tag($corner) \
            [expr {$setup eq "" ? "-" : [ps $setup]}] [expr {$hold eq "" ? "-" : [ps $hold]}] $endpoint]
        if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
            set worst_setup $setup
        }
        if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
            set worst_hold $hold
        }
    }
}

# Slew and load of each net of the change, the slew as the worst of the
# corners, the load at the slow corner
set worst_slew 0.0
puts ""
puts "Nets of the change, mode $measure_mode"
puts [format "  %-36s %10s %10s  %s" net "slew ps" "load fF" origin]
set load_corner [sta::find_scene [lindex $corners 0]]
foreach entry $eco_nets {
    lassign $entry name pins origin
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        measure_abort "no net $name in $measure_def"
    }
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    set load [expr {[$net capacitance $load_corner max] * 1e15}]
    puts [format "  %-36s %10s %10.2f  %s" $name [ps $slew] $load $origin]
    set worst_slew [expr {max($worst_slew, $slew)}]
}

if {$worst_setup eq "" || $worst_hold eq ""} {
    measure_abort "no timed path through the change's cells in mode $measure_mode"
}
puts ""
measure_result eco_setup_$measure_mode [ps $worst_setup] ps 0.0 [expr {$worst_setup >= 0}]
measure_result eco_hold_$measure_mode [ps $worst_hold] ps 0.0 [expr {$worst_hold >= 0}]
measure_result eco_slew_$measure_mode [ps $worst_slew] ps 320.0 [expr {$worst_slew <= 320.0}]
measure_exit
