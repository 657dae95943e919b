# ----------------------------------------------------------------------------
# report_stage.tcl  Timing per clock, utilization and congestion of a stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
source [file join [file dirname [info script]] .. tools pnr_procs.tcl]

set report [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.rpt w]
puts $report "Stage $::env(STAGE)"

# Utilization of the core by cells, taps and macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts $report [format "  cells               %d" $cells]
puts $report [format "  cell area           %.1f um2" $cell_area]
puts $report [format "  utilization         %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SLVT share of the cells
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [regexp {_SL$} [$master getName]]} {
        incr slvt
    }
}
puts $report [format "  SLVT share          %.1f%% of the cells" [expr {100.0 * $slvt / $cells}]]

set routed [string match "5_route" $::env(STAGE)]
if {$routed} {

    # Wire of the signal nets and the router's markers
    set wire 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr wire [[$net getWire] getLength]
        }
    }
    puts $report [format "  wire length         %.0f um" [expr {double($wire) / $dbu}]]
    set markers 0
    set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
    if {[file exists $drc_file]} {
        set channel [open $drc_file]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $channel
    }
    puts $report [format "  router markers      %d" $markers]

} else {

    # Congestion from a global route. Overflow is the usage over capacity
    # summed over the reported gcell edges.
    source $::env(FASTROUTE_TCL)
    set congestion_file $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt
    global_route -allow_congestion -congestion_report_file $congestion_file
    set edges 0
    set overflow 0
    set congestion_report [open $congestion_file]
    while {[gets $congestion_report line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr edges
            incr overflow [expr {$usage - $capacity}]
        }
    }
    close $congestion_report
    puts $report [format "  global route        %d gcell edges over the adjusted capacity, by %d tracks" $edges $overflow]
}

# Propagated clocks behind the tree, wires from the route
if {[string match "4_*" $::env(STAGE)] || [string match "5_*" $::env(STAGE)]} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    extract_routed $::env(RCX_RULES)
} elseif {[string match "5_*" $::env(STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Worst and total negative slack of each clock's path group
proc report_clocks {report kind corner} {
    puts $report [format "  %-5s at %-5s      WNS ps      TNS ps   failing" $kind $corner]
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set failing [find_timing_paths -path_group $name -path_delay $delay -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner $corner]
        set worst [find_timing_paths -path_group $name -path_delay $delay -sort_by_slack \
            -group_path_count 1 -corner $corner]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts $report [format "  %-18s %8s %11.1f %9d" $name $wns $tns [llength $failing]]
    }
    set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -corner $corner]
    if {[llength $worst]} {
        set path [lindex $worst 0]
        puts $report [format "  %-18s %8.1f   to %s" "all groups" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Setup at the slow corner, hold at the fast one once the tree stands
report_clocks $report setup slow
if {[string match "4_*" $::env(STAGE)] || [string match "5_*" $::env(STAGE)]} {
    report_clocks $report hold fast
}

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/$::env(STAGE)_paths.rpt

close $report
