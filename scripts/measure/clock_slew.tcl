# ----------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of the clock trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] table.tcl]

# A max_transition -clock_path that names clocks applies to their pins, one
# that names none to every clock pin. The tightest that applies is judged.
proc pin_limit {limits clock clock_names} {
    set bound ""
    foreach limit $limits {
        lassign $limit value objects
        set named {}
        foreach object $objects {
            if {$object in $clock_names} {
                lappend named $object
            }
        }
        if {[llength $named] == 0 || $clock in $named} {
            set bound [expr {$bound eq "" ? $value : min($bound, $value)}]
        }
    }
    return $bound
}

# Pins of the clock network: buffers, gates, mux cells and clock pins
set worst 0.0
set limited 0
set over 0
set tightest ""
foreach mode {fast slow shift} {
    foreach corner $corners {
        set table [read_clock_table $mode $corner]
        set limits {}
        foreach limit [dict get $table limits] {
            lassign $limit value clock_path objects
            if {$clock_path} {
                lappend limits [list $value $objects]
            }
        }
        set clock_names [lsort -unique [lmap pin [dict get $table pins] {lindex $pin 0}]]
        set largest 0.0
        set largest_pin ""
        set pins 0
        foreach pin [dict get $table pins] {
            lassign $pin clock kind name rise fall rise_slew fall_slew
            if {$kind in {source entry}} {
                continue
            }
            incr pins
            set slew [expr {max($rise_slew, $fall_slew)}]
            if {$slew > $largest} {
                set largest $slew
                set largest_pin $name
            }
            set bound [pin_limit $limits $clock $clock_names]
            if {$bound eq ""} {
                continue
            }
            incr limited
            set tightest [expr {$tightest eq "" ? $bound : min($tightest, $bound)}]
            if {$slew > $bound} {
                incr over
                puts [format "  over  %-5s %-3s %s %s ps against %s ps" $mode $corner_name($corner) $name [ps $slew] $bound]
            }
        }
        puts [format "  %-5s %-3s %6d pins   largest %6s ps at %s" $mode $corner_name($corner) $pins [ps $largest] $largest_pin]
        set worst [expr {max($worst, $largest)}]
    }
}

if {$limited == 0} {
    puts "  The constraints set no max_transition -clock_path, so no clock slew limit is judged."
    measure_result clock_slew [ps $worst] ps none 1
} else {
    measure_result clock_slew [ps $worst] ps $tightest [expr {$over == 0}]
}
measure_exit
