# ----------------------------------------------------------------------------
# table.tcl  Reading the clock tables and reporting results
# ----------------------------------------------------------------------------

proc measure_abort {message} {
    puts "MEASURE-ERROR $message"
    exit 2
}

set measure_failures 0

proc measure_result {name value unit limit ok} {
    upvar #0 measure_failures failures
    if {!$ok} {
        incr failures
    }
    puts [format "MEASURE %s %s %s %s %s" $name $value $unit $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc measure_exit {} {
    upvar #0 measure_failures failures
    exit [expr {$failures ? 1 : 0}]
}

proc clock_dir {} {
    if {![info exists ::env(CLOCK_DIR)] || $::env(CLOCK_DIR) eq ""} {
        measure_abort "CLOCK_DIR is not set"
    }
    return $::env(CLOCK_DIR)
}

# A table as a dict: mode, corner, limits {value clock_path objects},
# mux_outputs {mux pin}, gate_excess {gate ps} for the mux leg gates that
# pass a clock (gate_arcs.tcl), pins {clock kind name rise fall rise_slew
# fall_slew}.
# A missing file, a header for another mode or corner, or a line of unknown
# form ends the run.
proc read_clock_table {mode corner} {
    set file [clock_dir]/${mode}_$corner.tsv
    if {![file readable $file]} {
        measure_abort "cannot read $file"
    }
    set table [dict create mode $mode corner $corner limits {} mux_outputs {} gate_excess {} pins {}]
    set channel [open $file]
    set number 0
    set header 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            limit {
                if {[llength $fields] != 4 || ![regexp {^[0-9]+(\.[0-9]+)?$} [lindex $fields 1]]} {
                    measure_abort "$file:$number: unreadable limit"
                }
                dict lappend table limits [lrange $fields 1 end]
            }
            mux_output {
                if {[llength $fields] != 3} {
                    measure_abort "$file:$number: unreadable mux output"
                }
                dict lappend table mux_outputs [lrange $fields 1 end]
            }
            gate_excess {
                if {[llength $fields] != 3 || ![regexp {^-?[0-9]+(\.[0-9]+)?$} [lindex $fields 2]]} {
                    measure_abort "$file:$number: unreadable gate excess"
                }
                dict lappend table gate_excess [lrange $fields 1 end]
            }
            pin {
                if {[llength $fields] != 8} {
                    measure_abort "$file:$number: a pin line needs 8 fields"
                }
                foreach value [lrange $fields 4 7] {
                    if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
                        measure_abort "$file:$number: '$value' is no number"
                    }
                }
                if {[lindex $fields 2] ni {source entry tree sink mux_flop}} {
                    measure_abort "$file:$number: unknown pin kind [lindex $fields 2]"
                }
                dict lappend table pins [lrange $fields 1 end]
            }
            default {
                if {$number == 1 && [regexp {^# mode (\S+) corner (\S+) } $line -> table_mode table_corner] \
                        && $table_mode eq $mode && $table_corner eq $corner} {
                    set header 1
                } else {
                    measure_abort "$file:$number: unreadable line"
                }
            }
        }
    }
    close $channel
    if {!$header} {
        measure_abort "$file has no header for mode $mode at corner $corner"
    }
    if {[llength [dict get $table pins]] == 0} {
        measure_abort "$file lists no clock pins"
    }
    return $table
}

# Rise and fall arrivals at a clock's entry, the first cell input behind the
# pin, where the driver's delay ends
proc entry_arrivals {table clock} {
    foreach pin [dict get $table pins] {
        lassign $pin pin_clock kind name rise fall
        if {$pin_clock eq $clock && $kind eq "entry"} {
            return [list $rise $fall]
        }
    }
    measure_abort "[dict get $table mode] [dict get $table corner]: no entry pin for $clock"
}

# Rise arrivals of one clock's sinks, by pin name, counted from the pin
proc sink_insertions {table clock} {
    set origin [lindex [entry_arrivals $table $clock] 0]
    set insertions [dict create]
    foreach pin [dict get $table pins] {
        lassign $pin pin_clock kind name rise
        if {$pin_clock ne $clock} {
            continue
        }
        if {$kind eq "sink"} {
            dict set insertions $name $rise
        }
    }
    if {[dict size $insertions] == 0} {
        measure_abort "[dict get $table mode] [dict get $table corner]: $clock reaches no sink"
    }
    dict for {name rise} $insertions {
        dict set insertions $name [expr {$rise - $origin}]
    }
    return $insertions
}

proc extremes {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc ps {value} {
    return [format %.1f $value]
}

set corners   {slow fast}
set corner_name(slow) SS
set corner_name(fast) FF
