# ----------------------------------------------------------------------------
# gatesim_sdf_variant.tcl  Known-good and known-bad delays for clock switching
# ----------------------------------------------------------------------------

# tclsh gatesim_sdf_variant.tcl MODE IN OUT
#   equal_edges  every fall delay equal to its rise delay and conditional
#                arcs dropped, so no pulse loses width and the check passes
#   late_select  18 ns more on every wire from clk_sel, so each switch takes
#                about 18 pll_b cycles and the check fails
#   late_link    12 ns more on the first wire into a scan input, longer than
#                a shift cycle, so that chain loses its order and the scan
#                shift check fails

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh gatesim_sdf_variant.tcl equal_edges|late_select|late_link IN OUT"
    exit 1
}
lassign $argv mode input output
if {$mode ni {equal_edges late_select late_link}} {
    puts stderr "gatesim_sdf_variant: unknown mode $mode"
    exit 1
}

set in  [open $input]
set out [open $output w]
set changed 0
while {[gets $in line] >= 0} {
    if {$mode eq "equal_edges"} {
        if {[regexp {^\s*\(COND } $line]} {
            gets $in line
            incr changed
            continue
        }
        if {[regexp {^(\s*\((?:IOPATH|INTERCONNECT) .*) (\([0-9.:-]*\)) \([0-9.:-]*\)(\)+)$} $line -> head rise tail]} {
            set line "$head $rise $rise$tail"
            incr changed
        }
    } elseif {($mode eq "late_select" && [regexp {^(\s*\(INTERCONNECT clk_sel \S+) \(([0-9.]+)::([0-9.]+)\) \(([0-9.]+)::([0-9.]+)\)\)$} \
                   $line -> head rise_min rise_max fall_min fall_max])
               || ($mode eq "late_link" && $changed == 0
                   && [regexp {^(\s*\(INTERCONNECT \S+ \S+/SI) \(([0-9.]+)::([0-9.]+)\) \(([0-9.]+)::([0-9.]+)\)\)$} \
                       $line -> head rise_min rise_max fall_min fall_max])} {
        set late [expr {$mode eq "late_select" ? 18000.0 : 12000.0}]
        set line [format "%s (%.5f::%.5f) (%.5f::%.5f))" $head [expr {$rise_min + $late}] \
            [expr {$rise_max + $late}] [expr {$fall_min + $late}] [expr {$fall_max + $late}]]
        incr changed
    }
    puts $out $line
}
close $in
close $out

if {$changed == 0} {
    puts stderr "gatesim_sdf_variant: nothing changed in $input"
    exit 1
}
puts "gatesim_sdf_variant: $mode, $changed entries changed"
