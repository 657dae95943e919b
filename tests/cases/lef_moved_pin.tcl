# ----------------------------------------------------------------------------
# lef_moved_pin.tcl  LEF abstract with one pin moved along its edge
# ----------------------------------------------------------------------------

# tclsh lef_moved_pin.tcl PIN IN OUT copies the LEF IN to OUT with every box
# of PIN one M4 track (0.048 um) further along its edge. The LEF check must
# then fail on that pin.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh lef_moved_pin.tcl PIN IN OUT"
    exit 1
}
lassign $argv pin input output

set in [open $input]
set lines [split [read -nonewline $in] \n]
close $in

set kept {}
set inside 0
set moved 0
foreach line $lines {
    if {[string trim $line] eq "PIN $pin"} {
        set inside 1
    } elseif {[string trim $line] eq "END $pin"} {
        set inside 0
    }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
        if {$x1 == 0} {
            set y1 [format %.3f [expr {$y1 + 0.048}]]
            set y2 [format %.3f [expr {$y2 + 0.048}]]
        } else {
            set x1 [format %.3f [expr {$x1 + 0.048}]]
            set x2 [format %.3f [expr {$x2 + 0.048}]]
        }
        set line "$head$x1 $y1 $x2 $y2$tail"
        incr moved
    }
    lappend kept $line
}
if {$moved == 0} {
    puts stderr "lef_moved_pin: no box of $pin in $input"
    exit 1
}

set out [open $output w]
puts $out [join $kept \n]
close $out
puts "lef_moved_pin: $moved boxes of $pin moved"
