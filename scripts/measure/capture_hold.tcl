# ----------------------------------------------------------------------------
# capture_hold.tcl  Hold in scan capture at SS and FF
# ----------------------------------------------------------------------------

# Run with MEASURE_MODE=capture and both corners. Capture is no sign-off
# mode: scan_clk clocks all three trees and the flops take their functional
# inputs, so paths that cross clocks in the functional modes are timed here.

source [file join [file dirname [info script]] load.tcl]
load_parasitics

if {$measure_mode ne "capture"} {
    measure_abort "capture hold needs MEASURE_MODE=capture, not $measure_mode"
}

set limit 0.0

# Scan inputs are left out: scan_en is 0 in capture, so no flop takes its
# scan input, and shift times those paths. A search frees the paths of the
# one before it, so each is read at once.
proc functional_ends {paths} {
    set ends {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![string match */SI $endpoint]} {
            lappend ends [list $endpoint [get_property $path slack]]
        }
    }
    return $ends
}

set worst ""
foreach corner $corners {
    set ranked [functional_ends [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
        -group_path_count 2000 -endpoint_path_count 1]]
    if {[llength $ranked] == 0} {
        measure_abort "no functional hold paths among the 2000 worst at $corner"
    }
    lassign [lindex [lsort -real -index 1 $ranked] 0] endpoint slack

    set failing [functional_ends [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]]
    set total 0.0
    foreach end $failing {
        set total [expr {$total + [lindex $end 1]}]
    }
    puts [format "  %-3s worst %7.1f ps   total %9.1f ps   %6d failing endpoints   at %s" \
        $corner_tag($corner) $slack $total [llength $failing] $endpoint]
    foreach end [lrange [lsort -real -index 1 $failing] 0 9] {
        puts [format "      %7.1f ps  %s" [lindex $end 1] [lindex $end 0]]
    }
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
}


measure_result capture_hold [format %.1f $worst] ps [format %.1f $limit] [expr {$worst >= $limit}]
measure_exit
