# ----------------------------------------------------------------------------
# root_trim.tcl  Pulse shift of each clock root cell's Vt flavours
# ----------------------------------------------------------------------------

# openroad -exit -no_init flow/root_trim.tcl on the routed DEF, one mode
# (fast for pll_a, slow for pll_b) and one corner a run, with the SPEF of
# that DEF. Every root cell is tried in each other Vt flavour of its family,
# which has the same footprint and pins, so no wire changes. TRIM_TABLE gets
# the base shift at both mux outputs and each trial's change of it.
source [file join [file dirname [info script]] .. scripts measure load.tcl]
source [file join [file dirname [info script]] .. scripts measure gate_arcs.tcl]
load_parasitics

# The tree's own delays, as the pulse measurement reads them
unset_timing_derate

set clock [dict get {fast pll_a slow pll_b} $measure_mode]
set root_cells {pll_a_buffer pll_b_buffer
                u_clocking.u_pll_mux.u_leg0_gate u_clocking.u_pll_mux.u_leg1_gate
                u_clocking.u_pll_mux.u_merge u_clocking.u_pll_mux.u_out
                u_clocking.u_scan_mux.u_leg0_gate u_clocking.u_scan_mux.u_merge
                u_clocking.u_scan_mux.u_out}
set outputs    {u_clocking.u_pll_mux.u_out/Y u_clocking.u_scan_mux.u_out/Y}
set entry_pin  ${clock}_buffer/A

# The leg gates that the clock passes on its way to each output, whose fall
# is taken with the arcs that run while the leg is on (gate_arcs.tcl)
set pll_gate [dict get {pll_a u_clocking.u_pll_mux.u_leg0_gate pll_b u_clocking.u_pll_mux.u_leg1_gate} $clock]
set output_gates [list [list $pll_gate] [list $pll_gate u_clocking.u_scan_mux.u_leg0_gate]]

foreach name [concat $outputs [list $entry_pin]] {
    if {[get_pins -quiet $name] eq ""} {
        measure_abort "no pin $name"
    }
}

# Fall minus rise at each mux output, less the same at the port buffer
proc output_shifts {} {
    upvar #0 outputs outputs entry_pin entry_pin output_gates output_gates
    set entry [get_pins $entry_pin]
    set shifts {}
    foreach name $outputs gates $output_gates {
        set pin [get_pins $name]
        set values {}
        foreach item [list $pin $entry] {
            foreach property {arrival_max_rise arrival_max_fall} {
                set value [get_property $item $property]
                if {![string is double -strict $value]} {
                    measure_abort "no $property at [get_full_name $item]"
                }
                lappend values $value
            }
        }
        lassign $values rise fall entry_rise entry_fall
        foreach gate $gates {
            if {[catch {gate_fall_excess $gate} excess]} {
                measure_abort $excess
            }
            set fall [expr {$fall - $excess}]
        }
        lappend shifts [format %.4f [expr {($fall - $entry_fall) - ($rise - $entry_rise)}]]
    }
    return $shifts
}

# Flavours that an earlier round picked stand before the trials
set swaps_file [measure_env TRIM_SWAPS none]
if {$swaps_file ne "none"} {
    if {![file readable $swaps_file]} {
        measure_abort "cannot read $swaps_file"
    }
    set channel [open $swaps_file]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 2 || [get_cells -quiet [lindex $line 0]] eq "" \
                || [get_lib_cells -quiet */[lindex $line 1]] eq ""} {
            measure_abort "$swaps_file: unparsed line '$line'"
        }
        replace_cell [get_cells [lindex $line 0]] [get_lib_cells */[lindex $line 1]]
    }
    close $channel
}

set table_file [measure_env TRIM_TABLE]
set depth      [measure_env TRIM_DEPTH 3]
file mkdir [file dirname $table_file]
set channel [open $table_file.new w]
set base [output_shifts]
puts $channel [join [concat base $base] "\t"]

# Each root cell's other flavours
set options {}
foreach name $root_cells {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        measure_abort "no root cell $name"
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> family flavour]} {
        measure_abort "$name is $master, not a cell with a Vt flavour"
    }
    set own($name) $master
    foreach trial {L R SL} {
        if {$trial eq $flavour} {
            continue
        }
        if {[get_lib_cells -quiet */$family$trial] eq ""} {
            measure_abort "no library cell $family$trial"
        }
        lappend options [list $name $family$trial]
    }
}

# Every set of up to TRIM_DEPTH swaps on different cells is measured, since
# a swap changes the slew into the next cell and the changes do not add.
proc measure_sets {start picked} {
    upvar #0 options options depth depth channel channel base base own own
    if {[llength $picked]} {
        foreach swap $picked {
            replace_cell [get_cells [lindex $swap 0]] [get_lib_cells */[lindex $swap 1]]
        }
        set shifts [output_shifts]
        foreach swap $picked {
            replace_cell [get_cells [lindex $swap 0]] [get_lib_cells */$own([lindex $swap 0])]
        }
        set changes [lmap shift $shifts before $base {format %.4f [expr {$shift - $before}]}]
        puts $channel [join [concat [list [join [lmap swap $picked {join $swap =}] ,]] $changes] "\t"]
    }
    if {[llength $picked] == $depth} {
        return
    }
    for {set index $start} {$index < [llength $options]} {incr index} {
        set option [lindex $options $index]
        if {[lsearch -index 0 $picked [lindex $option 0]] >= 0} {
            continue
        }
        measure_sets [expr {$index + 1}] [concat $picked [list $option]]
    }
}
measure_sets 0 {}

close $channel
file rename -force $table_file.new $table_file
puts "Root trim: $measure_mode at [lindex $corners 0], base shifts $base ps"
