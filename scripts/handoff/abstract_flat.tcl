# ----------------------------------------------------------------------------
# abstract_flat.tcl  Port slacks of the flat routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set corner [handoff_require HANDOFF_CORNER]
set out    [handoff_require CHECK_OUT]

foreach file [handoff_lef_files] {
    read_lef $file
}
handoff_read_liberty $corner
read_def [handoff_require HANDOFF_DEF]

# The same port conditions as the abstract gets, then the block's own
# constraints on its inner pins
source [handoff_require CHECK_BOUNDARY]
source [handoff_require CHECK_INTERNAL]
read_spef [handoff_require HANDOFF_SPEF]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Worst slack through each port. An input that no pin of the block reads
# has no path, whatever slack the timer gives its vertex.
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        lappend unread [$bterm getName]
    }
}
source [file join [file dirname [info script]] port_slacks.tcl]
set dead_ends [port_slacks $out/flat_ports.tsv $unread]
puts "Flat: $dead_ends dead ends, [llength $unread] unread inputs"

# Insertion delay of each clock without the derates, which the abstract
# leaves to the top for its clock tree paths
set_timing_derate -early 1.0
set_timing_derate -late  1.0
report_clock_latency -digits 3 > $out/flat_latency.rpt
