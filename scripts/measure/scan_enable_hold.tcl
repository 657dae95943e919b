# ----------------------------------------------------------------------------
# scan_enable_hold.tcl  scan_en's hold in shift mode at the scan flops and gates
# ----------------------------------------------------------------------------

# Run with MEASURE_MODE=shift and one corner in MEASURE_CORNERS, so that the
# tester budget's reference arrival is that corner's alone. Under the block's
# own shift constraints scan_en has the scan inputs' budget, counted from the
# mean clock arrival at the registers. Gives the worst hold slack from
# scan_en at the scan flops' SE pins and, apart, at the clock gates' test
# enables, the two figures that the integration notes set beside the shift
# abstracts' arc.

source [file join [file dirname [info script]] load.tcl]
load_parasitics

if {$measure_mode ne "shift"} {
    measure_abort "scan_en hold needs MEASURE_MODE=shift, not $measure_mode"
}
if {[llength $corners] != 1} {
    measure_abort "scan_en hold takes one corner, not $corners"
}
set corner [lindex $corners 0]
set limit 0.0

# Free spare flops have their scan enable tied (architecture, spare cells).
# A spare flop whose D an ECO has moved off its cluster's tie nets is in use
# and timed with the registers.
set scan_flops 0
set gates 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match SDFH* $ref] && [regexp {^spare_(\d\d)_} $name -> cluster]} {
        set data [get_nets -quiet -of_objects [get_pins $name/D]]
        if {$data eq "" || [get_full_name $data] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
            incr scan_flops
        }
    } elseif {[string match SDFH* $ref]} {
        incr scan_flops
    } elseif {[string match ICG* $ref] && ![string match u_clocking.* $name]} {
        # The clock muxes' leg gates take their enables from the mux flops
        incr gates
    }
}

# Every end that scan_en reaches, one path each, sorted by slack
set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
set worst [dict create flop "" gate "" other ""]
set at    [dict create]
set count [dict create flop 0 gate 0 other 0]
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match SDFH* $ref] && [string match */SE $name] ? "flop" \
        : ([string match ICG* $ref] && [string match */SE $name] ? "gate" : "other")}]
    dict incr count $kind
    set slack [get_property $path slack]
    if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
        dict set at $kind "$name ($ref)"
    }
}
if {[dict get $count flop] != $scan_flops} {
    measure_abort "scan_en reaches [dict get $count flop] SE pins of $scan_flops scan flops"
}
if {[dict get $count gate] != $gates} {
    measure_abort "scan_en reaches [dict get $count gate] test enables of $gates clock gates"
}
foreach kind {flop gate other} label {"scan flops' SE" "clock gates' SE" "other ends"} {
    if {[dict get $count $kind] == 0} {
        puts [format "  %-16s none" $label]
        continue
    }
    puts [format "  %-16s %6d ends, worst %8.2f ps at %s" $label [dict get $count $kind] \
        [dict get $worst $kind] [dict get $at $kind]]
}
set tag [dict get {slow ss fast ff} $corner]
set value [dict get $worst flop]
if {[dict get $worst gate] ne ""} {
    set value [expr {min($value, [dict get $worst gate])}]
}
measure_result scan_en_hold_$tag [format %.1f [dict get $worst flop]] ps [format %.1f $limit] \
    [expr {$value >= $limit}]
measure_exit
