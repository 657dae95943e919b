# ----------------------------------------------------------------------------
# report_clocks.tcl  Insertion delay and spread of each tree in a mode
# ----------------------------------------------------------------------------

# Runs on a stage's database with the committed constraints of one mode
# (STAGE, MODE), since the pll_b and scan_clk trees exist only in theirs.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. tools pnr_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set ::clock_tree_built 1
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
source $constraints_dir/ftu_$::env(MODE).sdc
source $::env(LAYER_PARASITICS_FILE)

if {[string match 5_route $::env(STAGE)]} {
    extract_routed $::env(RCX_RULES)
} elseif {[string match 5_* $::env(STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# Sinks of a tree, from its mux output down through buffers and clock gates
proc tree_sinks {block root} {
    set sinks {}
    set queue [list [[[$block findInst $root] findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} $master]} {
                lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

proc spread {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set report [open $::env(REPORTS_DIR)/$::env(STAGE)_clocks_$::env(MODE).rpt w]
puts $report "Clock trees of stage $::env(STAGE) in mode $::env(MODE), in ps"
puts $report "Late arrivals at SS and early ones at FF, derates included, from each clock's pin"
puts $report [format "  %-5s %-9s %6s  %8s %8s %8s %7s  %8s %8s %7s  %7s" tree clock sinks \
    "SS least" mean most spread "FF least" most spread "slew SS"]

set all_late  {}
set all_early {}
foreach tree {core io reg} root {u_clocking.u_scan_mux.u_out u_clocking.u_io_mux.u_mux u_clocking.u_reg_mux.u_mux} {
    set pins [tree_sinks $block $root]
    set clocks [get_property [get_pins [lindex $pins 0]] clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set late  {}
    set early {}
    set slew  0.0
    foreach name $pins {
        set pin [get_pins $name]
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    lassign [spread $late] late_least late_mean late_most
    lassign [spread $early] early_least early_mean early_most
    puts $report [format "  %-5s %-9s %6d  %8.1f %8.1f %8.1f %7.1f  %8.1f %8.1f %7.1f  %7.1f" $tree \
        [get_name [lindex $clocks 0]] [llength $pins] $late_least $late_mean $late_most \
        [expr {$late_most - $late_least}] $early_least $early_most [expr {$early_most - $early_least}] $slew]
    lappend all_late {*}$late
    lappend all_early {*}$early

    # Registers alone, the SRAMs being ahead on purpose
    set register_late  {}
    set register_early {}
    foreach name $pins value_late $late value_early $early {
        if {![string match */clk $name]} {
            lappend register_late $value_late
            lappend register_early $value_early
        }
    }
    if {[llength $register_late] < [llength $late]} {
        lassign [spread $register_late] late_least late_mean late_most
        lassign [spread $register_early] early_least early_mean early_most
        puts $report [format "  %-5s %-9s %6d  %8.1f %8.1f %8.1f %7.1f  %8.1f %8.1f %7.1f" "" registers \
            [llength $register_late] $late_least $late_mean $late_most [expr {$late_most - $late_least}] \
            $early_least $early_most [expr {$early_most - $early_least}]]
    }
}

# In shift mode scan_clk reaches all three trees, which form one domain
if {$::env(MODE) eq "shift"} {
    lassign [spread $all_late] late_least late_mean late_most
    lassign [spread $all_early] early_least early_mean early_most
    puts $report [format "  %-5s %-9s %6d  %8.1f %8.1f %8.1f %7.1f  %8.1f %8.1f %7.1f" all scan_clk \
        [llength $all_late] $late_least $late_mean $late_most [expr {$late_most - $late_least}] \
        $early_least $early_most [expr {$early_most - $early_least}]]
}

# SRAM clock pins against their engine's registers
if {$::env(MODE) ne "shift"} {
    puts $report "SRAM clock lead over the engine registers at SS"
    set banks [dict create]
    foreach name [tree_sinks $block u_clocking.u_scan_mux.u_out] {
        if {[regexp {^g_bank\[(\d+)\]\.u_engine\.(.*)$} $name -> bank rest]} {
            set kind [expr {[string match "g_macro*" $rest] ? "sram" : "register"}]
            dict lappend banks "$bank $kind" [get_property [get_pins $name] arrival_max_rise]
        }
    }
    foreach key [lsort [dict keys $banks]] {
        lassign $key bank kind
        if {$kind ne "sram"} {
            continue
        }
        lassign [spread [dict get $banks "$bank register"]] - register_mean
        lassign [spread [dict get $banks "$bank sram"]] sram_least sram_mean sram_most
        puts $report [format "  bank %d  registers %6.1f  SRAMs %6.1f to %6.1f  lead %5.1f to %5.1f" $bank \
            $register_mean $sram_least $sram_most [expr {$register_mean - $sram_most}] \
            [expr {$register_mean - $sram_least}]]
    }
}
close $report
