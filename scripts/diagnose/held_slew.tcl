# ----------------------------------------------------------------------------
# held_slew.tcl  Worst slew on listed nets with the test pins' constants lifted
# ----------------------------------------------------------------------------

# Diagnosis for run record r07, section 1. HELD_IN lists nets (first word of
# each line), HELD_OUT gets for each the pin count, the worst slew over its
# pins in ps and that pin, at the one corner loaded, on the extracted wires
# (MEASURE_SPEF_DIR), with the case analysis on scan_en and scan_mode lifted:
# the timer gives a net under a constant no slew.

source [file join [file dirname [info script]] .. measure load.tcl]
load_parasitics
unset_case_analysis [get_ports {scan_en scan_mode}]

set in  [open [measure_env HELD_IN]]
set out [open [measure_env HELD_OUT] w]
while {[gets $in line] >= 0} {
    set name [lindex $line 0]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        measure_abort "no net $name"
    }
    set worst 0.0
    set worst_pin ""
    set pins 0
    foreach pin [get_pins -quiet -of_objects $net] {
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $out [format "%s %d %.1f %s" $name $pins $worst $worst_pin]
}
close $in
close $out
