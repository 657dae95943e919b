# ----------------------------------------------------------------------------
# held_nets.tcl  Nets that the case analysis of one mode holds constant
# ----------------------------------------------------------------------------

# Diagnosis for run record r07, section 1. With the layout, mode and corner
# of scripts/measure/load.tcl (MEASURE_DEF, MEASURE_MODE, MEASURE_CORNERS),
# writes one line per net whose value the mode's constants fix: the net, its
# driver and the value. HELD_OUT names the file. Run once a mode; the nets
# that every sign-off mode holds are those in all three files.
#
#   MEASURE_DEF=... MEASURE_MODE=fast MEASURE_CORNERS=slow HELD_OUT=held_fast.txt \
#       openroad -exit -no_init scripts/diagnose/held_nets.tcl

source [file join [file dirname [info script]] .. measure load.tcl]

set out [open [measure_env HELD_OUT] w]
set held 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
    set reference $driver
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            }
        }
    }
    if {$driver eq ""} {
        continue
    }
    # Any cell pin on the net tells its value
    if {$reference eq ""} {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} {
            continue
        }
        set reference "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set pin [get_pins -quiet $reference]
    if {$pin eq ""} {
        measure_abort "no pin $reference on net [$net getName]"
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq "0" || $value eq "1"} {
        puts $out "[$net getName] $driver $value"
        incr held
    }
}
close $out
puts "Held nets: $held"
