# ----------------------------------------------------------------------------
# utilization.tcl  Core utilization by cells, taps and macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set start_target 63.0
set start_margin 0.5
set aspect_target 1.5

# The outline was fixed at RTL freeze for the synthesized cell area that the
# flow settings record. The verdict holds that outline to a 63% start in a
# 3:2 core. The final figure adds taps, scan, the trees and repair.
set config_file $project_dir/flow/config.mk
if {![file readable $config_file]} {
    measure_abort "cannot read $config_file"
}
set channel [open $config_file]
while {[gets $channel line] >= 0} {
    regexp {^export\s+CELL_AREA_RECORDED\s*[?:]?=\s*([0-9.]+)\s*$} $line -> recorded
}
close $channel
if {![info exists recorded]} {
    measure_abort "flow/config.mk records no CELL_AREA_RECORDED"
}

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    measure_abort "$measure_def has an empty core"
}

# Fillers and decaps are left out, since a finished layout fills every row.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        dict set area cells [expr {[dict get $area cells] + $size}]
    }
}

set final  [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
set start  [expr {100.0 * ($recorded + [dict get $area macros]) / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]

puts [format "  core      %.3f x %.3f um, %.1f um2, height over width %.4f" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $aspect]
puts [format "  cells     %9.1f um2" [dict get $area cells]]
puts [format "  taps      %9.1f um2" [dict get $area taps]]
puts [format "  macros    %9.1f um2" [dict get $area macros]]
puts [format "  start     %5.2f%% (synthesized %.1f um2 and macros)" $start $recorded]
puts [format "  final     %5.2f%% (cells, taps and macros)" $final]

set ok [expr {abs($start - $start_target) <= $start_margin && abs($aspect - $aspect_target) < 0.01}]
measure_result utilization [format %.1f $final] % ${start_target}@start $ok
measure_exit
