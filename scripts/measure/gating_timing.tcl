# ----------------------------------------------------------------------------
# gating_timing.tcl  Clock arrival and slack at gateable registers
# ----------------------------------------------------------------------------

# Run with MEASURE_MODE=fast and one corner a session (slow for the arrivals
# and setup, fast for hold), and GATING_FLOPS naming the flop table that
# scripts/measure/power_breakdown.py writes (flop, group, unit, clock tree,
# write rate, hold mux). GATING_ADDED_PS is the gate's delay beyond the leaf buffer whose
# place it takes, at the session's corner. For each enable group it gives the
# latest clock arrival at its flops from the pll_a pin against the 380 ps
# bound with the gate's delay added (the clk_io and clk_reg trees have no
# insertion bound, and their arrivals are given for their skew), the worst hold slack into their D pins
# less the added delay and the removed hold mux's delay, and the worst setup
# slack from and to them.

source [file join [file dirname [info script]] load.tcl]
load_parasitics
suppress_message STA 1010

if {$measure_mode ne "fast" || [llength $corners] != 1} {
    measure_abort "gating timing needs MEASURE_MODE=fast and one corner, not $measure_mode and $corners"
}
set corner [lindex $corners 0]
set added [measure_env GATING_ADDED_PS]
set bound 380.0

proc ps {value} {
    return [format %.1f $value]
}

# Flop table
set table_file [measure_env GATING_FLOPS]
if {![file readable $table_file]} {
    measure_abort "cannot read the flop table $table_file"
}
set channel [open $table_file]
gets $channel header
if {$header ne "flop\tgroup\tunit\ttree\twrite\tmux"} {
    measure_abort "$table_file: unexpected header"
}
set groups [dict create]
set tree_entry(core) pll_a_buffer/A
set tree_entry(io)   u_clocking.u_io_mux.u_mux/A1
set tree_entry(reg)  u_clocking.u_reg_mux.u_mux/A1
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        measure_abort "$table_file: unparsed line: $line"
    }
    lassign $fields flop group unit tree write mux
    if {![info exists tree_entry($tree)]} {
        measure_abort "$table_file: unknown tree $tree"
    }
    dict lappend groups $group [list $flop $unit $tree $mux]
}
close $channel
if {[dict size $groups] == 0} {
    measure_abort "$table_file lists no flop"
}

# The driver's delay ahead of each tree's first cell is not counted, as in
# the insertion measurement.
foreach tree [array names tree_entry] {
    set entry [get_pins -quiet $tree_entry($tree)]
    if {[llength $entry] != 1} {
        measure_abort "no pin $tree_entry($tree)"
    }
    set origin($tree) [get_property $entry arrival_max_rise]
}

# Fastest arc of a hold mux, from its earliest input to its output
proc mux_delay {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        return 0.0
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set earliest ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    set arrival [get_property $output arrival_min_rise]
    if {$earliest eq "" || $arrival eq ""} {
        return 0.0
    }
    return [expr {max(0.0, $arrival - $earliest)}]
}

# Groups
set latest ""
set worst_hold ""
set worst_setup ""
puts [format "  %6s %-16s %-4s %6s %12s %10s %10s %10s" group unit tree flops "arrival ps" "hold ps" "after ps" "setup ps"]
dict for {group members} $groups {
    set clocks {}
    set datas {}
    set arrival ""
    set after ""
    foreach member $members {
        lassign $member flop unit tree mux
        set clock [get_pins -quiet $flop/CLK]
        set data [get_pins -quiet $flop/D]
        if {[llength $clock] != 1 || [llength $data] != 1} {
            measure_abort "no flop $flop in $measure_def"
        }
        lappend clocks $clock
        lappend datas $data
        set rise [expr {[get_property $clock arrival_max_rise] - $origin($tree)}]
        if {$arrival eq "" || $rise > $arrival} {
            set arrival $rise
        }
        foreach path [find_timing_paths -to $data -path_delay min -corner $corner -group_path_count 1] {
            set slack [expr {[get_property $path slack] - $added - [mux_delay $mux]}]
            if {$after eq "" || $slack < $after} {
                set after $slack
            }
        }
    }
    set hold ""
    foreach path [find_timing_paths -to $datas -path_delay min -corner $corner -group_path_count 1] {
        set hold [get_property $path slack]
    }
    set setup ""
    foreach path [concat [find_timing_paths -from $clocks -path_delay max -corner $corner -group_path_count 1] \
                         [find_timing_paths -to $datas -path_delay max -corner $corner -group_path_count 1]] {
        set slack [get_property $path slack]
        if {$setup eq "" || $slack < $setup} {
            set setup $slack
        }
    }
    puts [format "  %6s %-16s %-4s %6d %12s %10s %10s %10s" $group $unit $tree [llength $members] \
        [ps [expr {$arrival + $added}]] \
        [expr {$hold eq "" ? "-" : [ps $hold]}] [expr {$after eq "" ? "-" : [ps $after]}] \
        [expr {$setup eq "" ? "-" : [ps [expr {$setup - $added}]]}]]
    if {$tree eq "core" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
    }
    if {$after ne "" && ($worst_hold eq "" || $after < $worst_hold)} {
        set worst_hold $after
    }
    if {$setup ne "" && ($worst_setup eq "" || $setup - $added < $worst_setup)} {
        set worst_setup [expr {$setup - $added}]
    }
}

if {$worst_hold eq "" || $worst_setup eq ""} {
    measure_abort "no timed path at the flops of $table_file"
}
puts ""
measure_result gated_insertion_$corner_tag($corner) [ps [expr {$latest + $added}]] ps $bound \
    [expr {$latest + $added <= $bound}]
measure_result gated_hold_$corner_tag($corner) [ps $worst_hold] ps 0.0 [expr {$worst_hold >= 0}]
measure_result gated_setup_$corner_tag($corner) [ps $worst_setup] ps 0.0 [expr {$worst_setup >= 0}]
measure_exit
