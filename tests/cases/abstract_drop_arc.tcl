# ----------------------------------------------------------------------------
# abstract_drop_arc.tcl  Timing abstract with one check arc removed
# ----------------------------------------------------------------------------

# tclsh abstract_drop_arc.tcl PIN TIMING_TYPE IN OUT copies the abstract IN
# to OUT without the timing groups of that type on PIN, such as the setup of
# desc_valid against clk_io. The abstract check must then fail on that pin.

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh abstract_drop_arc.tcl PIN TIMING_TYPE IN OUT"
    exit 1
}
lassign $argv pin kind input output

set in [open $input]
set lines [split [read -nonewline $in] \n]
close $in

# Inside the pin's group, each timing group is collected whole and kept
# unless it is of the kind
set kept {}
set pin_depth 0
set group {}
set group_depth 0
set dropped 0
foreach line $lines {
    set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin_depth == 0 && [string first "pin(\"$pin\")" $line] >= 0} {
        set pin_depth $change
        lappend kept $line
        continue
    }
    if {$pin_depth > 0 && $group_depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group [list $line]
        set group_depth $change
        continue
    }
    if {$group_depth > 0} {
        lappend group $line
        incr group_depth $change
        if {$group_depth == 0} {
            if {[regexp "timing_type\\s*:\\s*$kind\\s*;" [join $group \n]]} {
                incr dropped
            } else {
                lappend kept {*}$group
            }
        }
        continue
    }
    if {$pin_depth > 0} {
        incr pin_depth $change
    }
    lappend kept $line
}
if {$dropped == 0} {
    puts stderr "abstract_drop_arc: no $kind group on $pin in $input"
    exit 1
}

set out [open $output w]
puts $out [join $kept \n]
close $out
puts "abstract_drop_arc: $dropped $kind groups removed from $pin"
