# ----------------------------------------------------------------------------
# pulse_shift.tcl  High-phase shift from each PLL pin to the mux outputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] table.tcl]

set limit 0.3

# Each cell stretches or shortens the high phase by its fall delay minus its
# rise delay. The sum from the PLL pin to a mux output is the fall arrival
# minus the rise arrival there, less the same at the clock's entry behind the
# pin; the half period of the falling edge cancels. Each leg gate on the way
# counts with the fall arcs that run while its leg is on, not the timer's
# latest (gate_arcs.tcl): the first mux's gate for both outputs, and the
# second mux's for its own.
set worst 0.0
foreach corner $corners {
    foreach {mode clock} {fast pll_a slow pll_b} {
        set table [read_clock_table $mode $corner]
        lassign [entry_arrivals $table $clock] entry_rise entry_fall
        set arrival [dict create]
        foreach pin [dict get $table pins] {
            lassign $pin pin_clock kind name rise fall
            if {$pin_clock eq $clock} {
                dict set arrival $name [list $rise $fall]
            }
        }
        if {[llength [dict get $table mux_outputs]] != 2} {
            measure_abort "$mode at $corner_name($corner): the table names [llength [dict get $table mux_outputs]] mux outputs, not 2"
        }
        set excess [dict create]
        foreach gate [dict get $table gate_excess] {
            lassign $gate name value
            if {[regexp {^u_clocking\.u_(pll|scan)_mux\.u_leg[01]_gate$} $name -> mux_name] \
                    && [dict exists $arrival $name/GCLK]} {
                if {![dict exists $excess ${mux_name}_mux]} {
                    dict set excess ${mux_name}_mux 0.0
                }
                dict set excess ${mux_name}_mux [expr {[dict get $excess ${mux_name}_mux] + $value}]
            }
        }
        foreach mux_name {pll_mux scan_mux} {
            if {![dict exists $excess $mux_name]} {
                measure_abort "$mode at $corner_name($corner): no gate of the $mux_name that $clock passes"
            }
        }
        foreach output [dict get $table mux_outputs] {
            lassign $output mux name
            if {![dict exists $arrival $name]} {
                measure_abort "$mode at $corner_name($corner): $clock does not reach the $mux output $name"
            }
            lassign [dict get $arrival $name] rise fall
            set fall [expr {$fall - [dict get $excess pll_mux]}]
            if {$mux eq "scan_mux"} {
                set fall [expr {$fall - [dict get $excess scan_mux]}]
            }
            set shift [expr {($fall - $entry_fall) - ($rise - $entry_rise)}]
            puts [format "  %-3s %-6s to %-8s %-36s rise %7s fall %7s ps   shift %6.2f ps" \
                $corner_name($corner) $clock $mux $name [ps [expr {$rise - $entry_rise}]] \
                [ps [expr {$fall - $entry_fall}]] $shift]
            set worst [expr {max($worst, abs($shift))}]
        }
    }
}

measure_result pulse_shift [format %.2f $worst] ps $limit [expr {$worst <= $limit}]
measure_exit
