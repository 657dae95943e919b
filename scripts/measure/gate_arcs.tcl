# ----------------------------------------------------------------------------
# gate_arcs.tcl  The fall delay that a mux leg's clock gate runs when it is on
# ----------------------------------------------------------------------------

# A clock gate (ICG) has an unconditional clock-to-output fall arc and
# conditional ones, of which the timer takes the latest, !ENA*!SE, which
# runs only while the gate closes. A leg that is on has ENA high and SE low
# (tied), and the switching simulation runs the arcs that hold then: each gate
# on a PLL's path stretches the timer's high phase by the difference, 0.06 ps
# at SS, and the simulation read the second mux output 0.13 ps lower than the
# timer (run record r07). The high-phase shifts are therefore taken with the
# arcs that run while the leg is on.

# The timer's latest fall delay through the gate, less the latest of the
# arcs that run with ENA 1 and SE 0, in the session's time unit
proc gate_fall_excess {gate} {
    set from [get_pins -quiet $gate/CLK]
    set to   [get_pins -quiet $gate/GCLK]
    if {$from eq "" || $to eq ""} {
        error "gate_arcs: $gate has no CLK or GCLK pin"
    }
    set edges [get_timing_edges -from $from -to $to]
    if {![llength $edges]} {
        error "gate_arcs: no arc from $gate/CLK to $gate/GCLK"
    }
    set all_latest ""
    set on_latest  ""
    foreach edge $edges {
        set name [get_property $edge full_name]
        if {![regexp {/GCLK combinational ?(.*)$} $name -> condition]} {
            error "gate_arcs: unparsed arc '$name'"
        }
        set fall [get_property $edge delay_max_fall]
        if {![string is double -strict $fall]} {
            error "gate_arcs: no fall delay on '$name'"
        }
        if {$all_latest eq "" || $fall > $all_latest} {
            set all_latest $fall
        }
        if {[string trim $condition] eq ""} {
            set holds 1
        } else {
            # The condition in the Liberty's notation, with the pins' values
            # while the leg is on
            set expression [string map {ENA 1 SE 0 + || * && ! !} $condition]
            if {![regexp {^[01|&!() ]+$} $expression] || [catch {expr $expression} holds]} {
                error "gate_arcs: unparsed condition '$condition' on $gate"
            }
        }
        if {$holds && ($on_latest eq "" || $fall > $on_latest)} {
            set on_latest $fall
        }
    }
    if {$on_latest eq ""} {
        error "gate_arcs: no fall arc of $gate runs while it is on"
    }
    return [expr {$all_latest - $on_latest}]
}
