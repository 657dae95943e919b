# ----------------------------------------------------------------------------
# clock_tree.tcl  Arrivals and slews over the clock network
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/measure/clock_tree.tcl, with one mode, one
# corner and CLOCK_TABLE naming the table to write. The insertion, skew,
# slew and pulse measurements read that table.

source [file join [file dirname [info script]] load.tcl]
load_parasitics

# The tree's own delays are measured, so the timing derates are taken off.
unset_timing_derate

# An ICG whose test enable is held at 1 passes no rising edge in the timer.
# The shift mode's constraints leave scan_en free, so the gated branches
# have their rising arrivals there.

set table_file [measure_env CLOCK_TABLE]
file delete -force $table_file
file mkdir [file dirname $table_file]

# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

# The clock mux flops sit ahead of the trees and belong to no domain.
proc is_mux_flop {name} {
    return [regexp {^u_clocking\.u_(pll|scan)_mux\.u_leg[01]_} $name]
}

proc has_clock {pin} {
    return [expr {[llength [get_property $pin clocks]] > 0}]
}

# Measurements count from the pin. The constraints' driving cell stands for
# the chip's driver, whose delay and rise and fall difference arrive at the
# port's loads, so the load that the clock reaches first is the reference. A
# clock that the mode holds off at its first cell has none.
proc port_entry {loads} {
    set entry ""
    foreach load $loads {
        if {![has_clock $load]} {
            continue
        }
        if {$entry eq "" || [get_property $load arrival_max_rise] < [get_property $entry arrival_max_rise]} {
            set entry $load
        }
    }
    return $entry
}

# From each clock port forward through every cell whose output carries a
# clock; a register or SRAM clock pin whose cell passes no clock on is a sink.
# Pins held constant by the mode carry no clock and end the walk.
set rows {}
set owner [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [sta::find_pin [get_full_name [get_property $clock sources]]]
    if {$source eq "NULL" || $source eq ""} {
        measure_abort "no source pin for clock $clock_name"
    }
    lappend rows [list $clock_name source $source]
    set drivers [list $source]
    while {[llength $drivers]} {
        set driver  [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        if {$driver eq $source} {
            set net [get_nets -quiet [[[$block findBTerm [get_full_name $source]] getNet] getName]]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net eq "" || $net eq "NULL"} {
            measure_abort "clock pin [get_full_name $driver] drives no net"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$driver eq $source && [port_entry $loads] ne ""} {
            lappend rows [list $clock_name entry [port_entry $loads]]
        }
        foreach load $loads {
            if {![has_clock $load]} {
                continue
            }
            set name [get_full_name $load]
            if {[dict exists $owner $name]} {
                if {[dict get $owner $name] ne $clock_name} {
                    measure_abort "$name is reached by [dict get $owner $name] and $clock_name"
                }
                continue
            }
            dict set owner $name $clock_name
            set outputs {}
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                if {[has_clock $output] && ![dict exists $owner [get_full_name $output]]} {
                    lappend outputs $output
                }
            }
            if {[llength $outputs] == 0 && [get_property $load is_register_clock]} {
                lappend rows [list $clock_name [expr {[is_mux_flop $name] ? "mux_flop" : "sink"}] $load]
                continue
            }
            lappend rows [list $clock_name tree $load]
            foreach output $outputs {
                dict set owner [get_full_name $output] $clock_name
                lappend rows [list $clock_name tree $output]
                lappend drivers $output
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Mux outputs
# ----------------------------------------------------------------------------

# Each glitch-free mux ends in a NOR of its legs and an inverter, which the
# repair may have resized or renamed, so the output is found from the NOR.
set mux_outputs {}
foreach mux {pll_mux scan_mux} {
    set merge [get_pins -quiet u_clocking.u_$mux.u_merge/Y]
    if {$merge eq ""} {
        measure_abort "no NOR output u_clocking.u_$mux.u_merge/Y"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $merge] -filter "direction == input"]
    if {[llength $loads] != 1} {
        measure_abort "u_clocking.u_$mux.u_merge/Y has [llength $loads] loads, not one inverter"
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![string match INV* [get_property $cell ref_name]] || [llength $outputs] != 1} {
        measure_abort "u_clocking.u_$mux.u_merge/Y drives [get_property $cell ref_name], not an inverter"
    }
    lappend mux_outputs [list $mux [get_full_name [lindex $outputs 0]]]
}

# Each mux leg gate that passes a clock: how much later the timer's fall is
# than that of the arcs that run while the leg is on (gate_arcs.tcl)
source [file join [file dirname [info script]] gate_arcs.tcl]
set gate_excess {}
foreach mux {pll_mux scan_mux} {
    foreach leg {0 1} {
        set gate u_clocking.u_$mux.u_leg${leg}_gate
        set output [get_pins -quiet $gate/GCLK]
        if {$output eq ""} {
            measure_abort "no clock gate output $gate/GCLK"
        }
        if {![has_clock $output]} {
            continue
        }
        if {[catch {gate_fall_excess $gate} excess]} {
            measure_abort $excess
        }
        lappend gate_excess [list $gate [format %.4f $excess]]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set sinks 0
set channel [open $table_file.new w]
puts $channel "# mode $measure_mode corner $corners def [file normalize $measure_def]"
foreach limit $sdc_max_transition {
    lassign $limit value clock_path objects
    puts $channel [join [list limit $value $clock_path [join $objects " "]] "\t"]
}
foreach mux $mux_outputs {
    puts $channel [join [concat mux_output $mux] "\t"]
}
foreach gate $gate_excess {
    puts $channel [join [concat gate_excess $gate] "\t"]
}
foreach row $rows {
    lassign $row clock_name kind pin
    set values {}
    foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![regexp {^-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?$} $value]} {
            measure_abort "no $property at [get_full_name $pin]"
        }
        lappend values [format %.3f $value]
    }
    if {$kind eq "sink"} {
        incr sinks
    }
    puts $channel [join [concat pin $clock_name $kind [get_full_name $pin] $values] "\t"]
}
close $channel

if {$sinks == 0} {
    measure_abort "no clock sinks found in mode $measure_mode"
}
file rename -force $table_file.new $table_file
puts "Clock table: [llength $rows] pins, $sinks sinks, mode $measure_mode, corner $corners"
exit 0
