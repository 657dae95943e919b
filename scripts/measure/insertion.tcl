# ----------------------------------------------------------------------------
# insertion.tcl  Insertion delay from each PLL pin to the core sinks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] table.tcl]

set limit 380.0

# pll_a times the core in fast mode, pll_b in slow mode. The constraints'
# driving cell stands for the chip's driver and is not counted.
set worst 0.0
foreach corner $corners {
    foreach {mode clock} {fast pll_a slow pll_b} {
        set table [read_clock_table $mode $corner]
        set insertions [sink_insertions $table $clock]
        lassign [extremes [dict values $insertions]] low high
        set driver [lindex [entry_arrivals $table $clock] 0]
        puts [format "  %-5s %-3s %-6s %6d sinks   min %6s   max %6s ps   (driver ahead of the pin %s ps)" \
            $mode $corner_name($corner) $clock [dict size $insertions] [ps $low] [ps $high] [ps $driver]]
        set worst [expr {max($worst, $high)}]
    }
}

measure_result insertion_delay [ps $worst] ps $limit [expr {$worst <= $limit}]
measure_exit
