# ----------------------------------------------------------------------------
# vt_share.tcl  Share of SLVT cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set limit 35.0

# Logic cells only: macros, taps, fillers and decaps are left out. The cell
# name's suffix gives the threshold voltage.
set count [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $vt
}
if {[llength $unknown]} {
    measure_abort "cells of no known threshold: [lrange [lsort -unique $unknown] 0 9]"
}

set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$total == 0} {
    measure_abort "$measure_def holds no logic cells"
}
foreach vt {L R SL} {
    puts [format "  %-3s %7d cells  %5.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $total}]]
}

set share [expr {100.0 * [dict get $count SL] / $total}]
measure_result slvt_share [format %.1f $share] % $limit [expr {$share <= $limit}]
measure_exit
