# ----------------------------------------------------------------------------
# skew.tcl  Skew over each clock domain's sinks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] table.tcl]

set limit 60.0

# In shift mode scan_clk reaches the sinks of all three trees, which then
# form one domain.
set domains(fast)  {pll_a clk_io clk_reg}
set domains(slow)  {pll_b clk_io clk_reg}
set domains(shift) {scan_clk}

set worst 0.0
foreach mode {fast slow shift} {
    foreach corner $corners {
        set table [read_clock_table $mode $corner]
        set count($mode) 0
        foreach clock $domains($mode) {
            set insertions [sink_insertions $table $clock]
            incr count($mode) [dict size $insertions]
            lassign [extremes [dict values $insertions]] low high
            set skew [expr {$high - $low}]
            puts [format "  %-5s %-3s %-8s %6d sinks   %6s to %6s ps   skew %6s ps" \
                $mode $corner_name($corner) $clock [dict size $insertions] [ps $low] [ps $high] [ps $skew]]
            set worst [expr {max($worst, $skew)}]
        }

        # Every mode clocks the same sinks
        if {$count($mode) != $count(fast)} {
            measure_abort "$mode at $corner_name($corner) has $count($mode) sinks, fast mode $count(fast)"
        }
    }
}

measure_result skew [ps $worst] ps $limit [expr {$worst <= $limit}]
measure_exit
