# ----------------------------------------------------------------------------
# gate_slack.tcl  Worst setup and hold slack at the SRAM clock gates' enables
# ----------------------------------------------------------------------------

# Diagnosis for run record r08, section 2.4. With the layout, mode and corner
# of scripts/measure/load.tcl (MEASURE_DEF, MEASURE_MODE, MEASURE_CORNERS,
# MEASURE_SPEF_DIR), prints for the enable (ENA) and the test enable (SE) of
# the sixteen SRAM clock gates the worst setup and hold slack in ps and its
# pin. A pin that a mode holds constant has no check and reads INF. Fails
# unless it finds sixteen gates.
#
#   MEASURE_DEF=... MEASURE_MODE=fast MEASURE_CORNERS=slow MEASURE_SPEF_DIR=... \
#       openroad -exit -no_init scripts/diagnose/gate_slack.tcl

source [file join [file dirname [info script]] .. measure load.tcl]
load_parasitics

set pins [get_pins -quiet -hierarchical {*u_sram.u_clock_gate.u_icg/ENA *u_sram.u_clock_gate.u_icg/SE}]
if {[llength $pins] != 32} {
    measure_abort "[llength $pins] SRAM clock gate enable pins, not 32"
}
foreach kind {ENA SE} {
    set setup ""
    set hold ""
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![string match "*/$kind" $name]} {
            continue
        }
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        if {$setup eq "" || $slack_max < [lindex $setup 0]} {
            set setup [list $slack_max $name]
        }
        if {$hold eq "" || $slack_min < [lindex $hold 0]} {
            set hold [list $slack_min $name]
        }
    }
    puts [format "gates %-5s %-4s %-3s setup %10s ps at %s" $measure_mode [measure_env MEASURE_CORNERS] $kind \
        [lindex $setup 0] [lindex $setup 1]]
    puts [format "gates %-5s %-4s %-3s hold  %10s ps at %s" $measure_mode [measure_env MEASURE_CORNERS] $kind \
        [lindex $hold 0] [lindex $hold 1]]
}
