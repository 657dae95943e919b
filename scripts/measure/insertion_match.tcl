# ----------------------------------------------------------------------------
# insertion_match.tcl  Insertion from pll_a against pll_b, sink by sink
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] table.tcl]

set limit 25.0

# Both PLLs reach the same sinks through one tree, so the two insertion
# delays are compared at every sink. The maximum difference is judged.
set worst 0.0
foreach corner $corners {
    set from_a [sink_insertions [read_clock_table fast $corner] pll_a]
    set from_b [sink_insertions [read_clock_table slow $corner] pll_b]
    if {[lsort [dict keys $from_a]] ne [lsort [dict keys $from_b]]} {
        measure_abort "pll_a in fast mode and pll_b in slow mode reach different sinks at $corner_name($corner)"
    }
    set differences {}
    dict for {name insertion} $from_a {
        lappend differences [expr {$insertion - [dict get $from_b $name]}]
    }
    lassign [extremes $differences] low high
    set largest [expr {max(abs($low), abs($high))}]
    puts [format "  %-3s %6d sinks   pll_a minus pll_b from %6s to %6s ps" \
        $corner_name($corner) [llength $differences] [ps $low] [ps $high]]
    set worst [expr {max($worst, $largest)}]
}

measure_result insertion_difference [ps $worst] ps $limit [expr {$worst <= $limit}]
measure_exit
