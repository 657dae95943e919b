# ----------------------------------------------------------------------------
# status_sync.tcl  Clock status synchronizer behind its cut hold check
# ----------------------------------------------------------------------------

# Run with MEASURE_MODE=slow. The constraints cut the hold check from the
# PLL mux's pll_b leg to the clock status synchronizer, where both ends run
# on pll_b. The cut holds only while that leg's flop runs on pll_b and each
# first stage drives nothing in function but its own second stage on the
# same clock: an early or metastable first stage is then resolved before
# anything reads it.

source [file join [file dirname [info script]] load.tcl]

if {$measure_mode ne "slow"} {
    measure_abort "the status synchronizer is checked in slow mode, not $measure_mode"
}

proc clock_names {pin} {
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set faults {}

# Start of the cut
set launch [get_pins -quiet u_clocking.u_pll_mux.u_leg1_on/CLK]
if {$launch eq ""} {
    measure_abort "no pin u_clocking.u_pll_mux.u_leg1_on/CLK"
}
if {[clock_names $launch] ne "pll_b"} {
    lappend faults "the pll_b leg flop is clocked by [clock_names $launch]"
}

# First stages, the ends of the cut
set firsts [get_pins -quiet u_regs.u_clock_sync.stage1*/D]
if {[llength $firsts] == 0} {
    measure_abort "no pin u_regs.u_clock_sync.stage1*/D"
}

foreach data $firsts {
    set flop  [get_cells -of_objects $data]
    set name  [get_full_name $flop]
    set clock [get_pins -of_objects $flop -filter "is_register_clock"]
    if {[clock_names $clock] ne "pll_b"} {
        lappend faults "$name is clocked by [clock_names $clock]"
    }

    # Endpoints that the first stage reaches through logic. A scan input is
    # read only in shift, where scan_clk clocks both ends.
    set outputs [get_pins -of_objects $flop -filter "direction == output"]
    set seconds {}
    set scan {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
        set end_name [get_full_name $end]
        if {[string match */SI $end_name]} {
            lappend scan $end_name
        } elseif {[string match u_regs.u_clock_sync.stage2*/D $end_name]} {
            lappend seconds $end
        } else {
            lappend faults "$name drives $end_name"
        }
    }
    if {[llength $seconds] != 1} {
        lappend faults "$name drives [llength $seconds] second stages"
        continue
    }
    set second [get_cells -of_objects [lindex $seconds 0]]
    set second_clock [get_pins -of_objects $second -filter "is_register_clock"]
    set clock_net [get_full_name [get_nets -of_objects $clock]]
    set second_net [get_full_name [get_nets -of_objects $second_clock]]
    if {[clock_names $second_clock] ne [clock_names $clock]} {
        lappend faults "[get_full_name $second] is clocked by [clock_names $second_clock]"
    }
    puts "  $name (clock net $clock_net) drives [get_full_name $second] (clock net $second_net)[expr {[llength $scan] ? ", scan inputs $scan" : ""}]"
}

foreach fault $faults {
    puts "  fault: $fault"
}
measure_result status_sync_faults [llength $faults] items 0 [expr {[llength $faults] == 0}]
measure_exit
