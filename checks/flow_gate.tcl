# ----------------------------------------------------------------------------
# flow_gate.tcl  Landing gate on the flow's last database
# ----------------------------------------------------------------------------

set failures 0

proc cannot_run {reason} {
    puts "FAIL inputs: $reason"
    puts "GATE FAIL (cannot run)"
    exit 1
}

# Inputs from make flow-gate, which runs the layout part and each mode in a
# session of its own within the flow's environment
foreach name {GATE_DB GATE_PART GATE_PENDING GATE_CONFIG SCRIPTS_DIR RCX_RULES} {
    if {![info exists ::env($name)]} {
        cannot_run "$name is not set"
    }
}
if {![file exists $::env(GATE_DB)]} {
    cannot_run "no database $::env(GATE_DB)"
}
set part $::env(GATE_PART)
if {$part ni {layout fast slow shift}} {
    cannot_run "unknown part $part"
}

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# Rows of the pending list are a key, then the figure and reason. Keys with
# a colon belong to the sign-off command. The gate's keys have none: flow-,
# then the check, then the mode and corner where it has them, for example
# flow-setup-fast-SS, flow-hold-shift-FF, flow-constraints-slow,
# flow-unconstrained-fast, flow-macros, flow-supply, flow-unrouted and
# flow-drc. A key may hold * to cover several items.
set pending {}
if {[file exists $::env(GATE_PENDING)]} {
    set channel [open $::env(GATE_PENDING)]
    while {[gets $channel line] >= 0} {
        set key [lindex [split [string trim $line]] 0]
        if {[string match flow-* $key] && [string first : $key] < 0} {
            lappend pending $key
        }
    }
    close $channel
}

# Input ports that the sign-off configuration allows to be unread, its
# included files too (paths from the project's root)
proc allowed_unread_inputs {config} {
    if {![file exists $config]} {
        cannot_run "no sign-off configuration $config"
    }
    set channel [open $config]
    set text [read $channel]
    close $channel
    set names {}
    set root [file dirname [file dirname [file normalize $config]]]
    if {[regexp -line {^include\s*=\s*(.*)$} $text -> value]} {
        set included [regexp -all -inline {"[^"]*"} $value]
        if {[llength $included] == 0} {
            cannot_run "unparsed include of $config: $value"
        }
        foreach name $included {
            lappend names {*}[allowed_unread_inputs [file join $root [string trim $name {"}]]]
        }
    }
    foreach table [regexp -all -inline {\[\[allow\]\](?:(?!\n\[).)*} $text] {
        if {![regexp {what\s*=\s*"unread_input"} $table]} {
            continue
        }
        if {![regexp {names\s*=\s*\[((?:"[^"]*"|[\s,])*)\]} $table -> list]} {
            cannot_run "an unread_input entry of $config has no readable names"
        }
        foreach {match name} [regexp -all -inline {"([^"]*)"} $list] {
            lappend names $name
        }
    }
    return $names
}

proc verdict {item ok detail} {
    upvar #0 failures failures pending pending
    if {$ok} {
        puts "PASS $item: $detail"
        return
    }
    foreach key $pending {
        if {[string match $key $item]} {
            puts "OPEN $item: $detail (pending as $key)"
            return
        }
    }
    puts "FAIL $item: $detail"
    incr failures
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. tools pnr_procs.tcl]
if {[catch {read_db $::env(GATE_DB)} message]} {
    cannot_run "database unreadable: $message"
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {$part eq "layout"} {

    # Macros inside the core, on the grid, fixed and clear of each other
    set core [$block getCoreArea]
    set grid [expr {max(1, round([$tech getManufacturingGrid]))}]
    set macros {}
    set bad {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend bad "[$inst getName] outside the core"
        } elseif {$x % $grid || $y % $grid} {
            lappend bad "[$inst getName] off the grid"
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend bad "[$inst getName] [$inst getPlacementStatus]"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    verdict flow-macros [expr {[llength $macros] > 0 && [llength $bad] == 0}] \
        "[llength $macros] macros, [llength $bad] misplaced [join [lrange $bad 0 2] {, }]"

    # Supply pins of every instance on a supply net of their kind, and the
    # supply nets with block pins
    set open 0
    set first ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr open
                if {$first eq ""} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    set pinless {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
            lappend pinless [$net getName]
        }
    }
    verdict flow-supply [expr {$open == 0 && [llength $pinless] == 0}] \
        "$open supply pins unconnected $first, supply nets without pins: [expr {[llength $pinless] ? $pinless : "none"}]"

    # Every signal net with a driver and a load carries wire
    set unrouted 0
    set first ""
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$first eq ""} {
                set first [$net getName]
            }
        }
    }
    set faults [expr {$routed ? [wiring_faults] : 0}]
    verdict flow-unrouted [expr {$unrouted == 0 && $faults == 0}] \
        "$unrouted of $nets nets without wire $first, $faults wiring faults"

    # The router's checker, run afresh on the wires as they stand
    if {$routed} {
        set drc_file [file rootname $::env(GATE_DB)]_gate_drc.rpt
        file delete $drc_file
        router_markers_report $drc_file
        set markers 0
        if {[file exists $drc_file]} {
            set channel [open $drc_file]
            while {[gets $channel line] >= 0} {
                if {[string match "violation type:*" $line]} {
                    incr markers
                }
            }
            close $channel
        }
        verdict flow-drc [expr {$markers == 0}] "$markers router markers"
    } else {
        verdict flow-drc 0 "the design is not routed"
    }
}

# ----------------------------------------------------------------------------
# Timing of one mode
# ----------------------------------------------------------------------------

if {$part in {fast slow shift}} {

    # Every name that the constraints look up must match something, unless
    # the lookup is marked -quiet.
    set ::gate_unmatched {}
    foreach command {get_pins get_ports get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::gate_$command
        proc $command {args} [string map [list @ $command] {
            set found [::gate_@ {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::gate_unmatched "@ $args"
            }
            return $found
        }]
    }

    set ::clock_tree_built 1
    set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
    set sdc $constraints_dir/ftu_$part.sdc
    if {![file exists $sdc]} {
        cannot_run "no constraints $sdc"
    }
    if {[catch {source $sdc} message]} {
        cannot_run "constraints of $part fail: $message"
    }
    verdict flow-constraints-$part [expr {[llength $::gate_unmatched] == 0}] \
        "[llength $::gate_unmatched] lookups match nothing [join [lrange $::gate_unmatched 0 2] {; }]"

    if {$routed} {
        extract_routed $::env(RCX_RULES)
    } else {
        estimate_parasitics -placement
    }

    # Endpoints without a timing check
    set setup_file [file rootname $::env(GATE_DB)]_gate_$part.setup
    check_setup -verbose -unconstrained_endpoints > $setup_file
    set channel [open $setup_file]
    set text [read $channel]
    close $channel
    # OpenSTA also lists an input port that reads nothing, and an endpoint
    # reached only from an input without a clock, such as a chain head under
    # set_max_delay in the functional modes. The first passes only where the
    # sign-off configuration allows the unread input, the second only with a
    # required time.
    set lines [split [string trim $text] \n]
    set announced 0
    set names {}
    foreach line $lines {
        if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
            set announced $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            cannot_run "unparsed line of check_setup: $line"
        }
    }
    if {$announced != [llength $names]} {
        cannot_run "check_setup announces $announced unconstrained endpoints and lists [llength $names]"
    }
    set allowed [allowed_unread_inputs $::env(GATE_CONFIG)]
    set unconstrained {}
    set unread 0
    set bounded 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set net [$bterm getNet]
            if {($net eq "NULL" || [llength [$net getITerms]] == 0) && $name in $allowed} {
                incr unread
                continue
            }
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
                incr bounded
                continue
            }
        }
        lappend unconstrained $name
    }
    set shown [join [lrange $unconstrained 0 2] {, }]
    verdict flow-unconstrained-$part [expr {[llength $unconstrained] == 0}] \
        "[llength $unconstrained] unconstrained endpoints[expr {$shown ne {} ? " $shown" : {}}],\
 $unread allowed unread inputs, $bounded endpoints bounded from inputs without a clock"

    # Setup and hold at SS and FF over every path group
    foreach {check delay corner} {setup max slow setup max fast hold min slow hold min fast} {
        set failing [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
        set wns ""
        foreach path $worst {
            set slack [get_property $path slack]
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        if {$wns eq ""} {
            cannot_run "no $check paths in $part at $corner"
        }
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set label [expr {$corner eq "slow" ? "SS" : "FF"}]
        verdict flow-$check-$part-$label [expr {[llength $failing] == 0}] \
            [format "WNS %.1f ps at %s, TNS %.1f ps, %d endpoints failing" $wns $endpoint $tns [llength $failing]]
    }
}

puts [expr {$failures ? "GATE FAIL ($failures)" : "GATE PASS"}]
exit [expr {$failures ? 1 : 0}]
