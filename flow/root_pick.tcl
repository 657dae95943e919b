# ----------------------------------------------------------------------------
# root_pick.tcl  Vt flavours of the clock root cells from the trials
# ----------------------------------------------------------------------------

# tclsh flow/root_pick.tcl OUT TABLE... with the four tables of root_trim.tcl
# (fast and slow mode, each at SS and FF). Each table holds the base shift at
# both mux outputs and the change that each measured set of swaps makes. The
# set with the lowest worst figure of the eight is taken, and of two within
# 0.02 ps the one with fewer swaps. OUT gets one line a swap: instance,
# master. It stays empty when no set gains 0.02 ps.

lassign $argv out_file
set table_files [lrange $argv 1 end]
if {[llength $table_files] != 4} {
    puts stderr "root_pick: four tables expected, [llength $table_files] given"
    exit 2
}

set base {}
set sets {}
foreach file $table_files {
    if {![file readable $file]} {
        puts stderr "root_pick: cannot read $file"
        exit 2
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set first [split [lindex $lines 0] "\t"]
    if {[lindex $first 0] ne "base" || [llength $first] != 3} {
        puts stderr "root_pick: $file has no base line"
        exit 2
    }
    lappend base {*}[lrange $first 1 2]
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] \
                || ![string is double -strict [lindex $fields 2]]} {
            puts stderr "root_pick: $file: unparsed line '$line'"
            exit 2
        }
        lassign $fields key pll_change scan_change
        if {![info exists changes($key)]} {
            lappend sets $key
        }
        lappend changes($key) $pll_change $scan_change
    }
}

proc worst {figures} {
    set worst 0.0
    foreach figure $figures {
        set worst [expr {max($worst, abs($figure))}]
    }
    return $worst
}

set best [list [worst $base] 0 "" $base]
foreach key $sets {
    if {[llength $changes($key)] != 8} {
        puts stderr "root_pick: $key is missing from a table"
        exit 2
    }
    set figures [lmap figure $base change $changes($key) {expr {$figure + $change}}]
    set score [worst $figures]
    set count [llength [split $key ,]]
    if {$score < [lindex $best 0] - 0.02 || ($score < [lindex $best 0] + 0.02 && $count < [lindex $best 1] \
            && [lindex $best 1] > 0)} {
        set best [list $score $count $key $figures]
    }
}

lassign $best score count key figures
set channel [open $out_file.new w]
foreach swap [split $key ,] {
    if {$swap ne ""} {
        puts $channel [join [split $swap =] " "]
        puts "Root pick: [join [split $swap =] { to }]"
    }
}
close $channel
file rename -force $out_file.new $out_file
puts [format "Root pick: worst shift %.2f ps measured, %.2f ps with %d swaps, figures %s" [worst $base] $score \
    $count [join [lmap figure $figures {format %.2f $figure}] " "]]
