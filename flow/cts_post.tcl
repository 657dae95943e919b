# ----------------------------------------------------------------------------
# cts_post.tcl  Clock roots, SRAM clocks and repair behind the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Mux clock inputs
# ----------------------------------------------------------------------------

# The tree builder puts a root buffer on every clock port, and balances the
# mux flops against the registers with chains of a dozen buffers on their
# clocks. The muxes stand at their pins, so each mux cell and port buffer
# takes its clock straight from the port or the mux before it, and the buffers that drive
# nothing then go. The mux cells are dont_touch, which also bars moving their
# pins, so that is lifted for the move alone; the scan_clk leg delays built
# below are dont_touch and stay.
proc unbuffered_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_clocking\.u_(pll|scan|io|reg)_mux\.u_} [$inst getName]] \
            && ![regexp {^(pll_a|pll_b|scan_clk)_buffer$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK A A1 B1} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [unbuffered_net [$iterm getNet]]
        if {$source ne [$iterm getNet]} {
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $source
            $inst setDoNotTouch 1
            incr moved
        }
    }
}

set removed 0
for {set round 0} {$round < 64} {incr round} {
    set idle {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] == 1} {
            lappend idle $inst
        }
    }
    if {[llength $idle] == 0} {
        break
    }
    foreach inst $idle {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
    }
}
puts "CTS post: $moved mux clock pins take their clock straight, $removed buffers removed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer at its clock pin, fed from the net of the free
# (ungated) core tree whose arrival puts the pin about 30 ps ahead of its
# engine's registers. That closes the SRAM's input hold with few delay cells
# and gives the read data the same time back.
set sram_lead      30.0
set sram_buffer    BUFx8_ASAP7_75t_SL
set buffer_delay   28.0
set wire_ps_per_um 0.10
set reach_um       90.0
set trials         5

proc sta_name {odb_name} {
    return [string map {\\ {}} $odb_name]
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the free core tree, from the scan mux output down through the
# tree's buffers, with the arrival at each driver
set root_inst [$block findInst u_clocking.u_scan_mux.u_out]
set queue [list [[$root_inst findITerm Y] getNet]]
set candidates {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_inst [$driver getInst]
    lassign [iterm_centre $driver] x y
    lappend candidates [list $net $x $y \
        [pin_arrival [sta_name [$driver_inst getName]]/[[$driver getMTerm] getName]]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

# Mean arrival at each engine's registers
proc engine_arrival {bank} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet "g_bank\[$bank\].u_engine.*/CLK"] {
        if {[get_property $pin is_register_clock]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts_post: engine $bank has no registers"
    }
    return [expr {$sum / $count}]
}

# Candidates ranked by how near their arrival, plus the buffer's delay and
# the wire's, comes to the target
proc rank_nets {candidates x y target offset reach wire dbu} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net cx cy arrival
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance <= $reach} {
            lappend ranked [list [expr {abs($arrival + $offset + $wire * $distance - $target)}] [lindex $candidate 0]]
        }
    }
    if {[llength $ranked] == 0} {
        error "cts_post: no free tree net within $reach um"
    }
    return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

set hung {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach pin $::sram_clock_pins {
    lassign $pin sram_name clock_net_name
    set sram [$block findInst $sram_name]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $sram_name -> bank]} {
        error "cts_post: $sram_name belongs to no bank"
    }
    if {![info exists engine_mean($bank)]} {
        set engine_mean($bank) [engine_arrival $bank]
    }
    set target [expr {$engine_mean($bank) - $sram_lead}]

    # Buffer just off the macro's inner end, by its clock pin
    set clock_iterm [$sram findITerm clk]
    lassign [iterm_centre $clock_iterm] pin_x pin_y
    set box [$sram getBBox]
    if {[$box yMin] > $die_middle} {
        set buffer_y [expr {[$box yMin] - 2 * $dbu}]
    } else {
        set buffer_y [expr {[$box yMax] + 2 * $dbu}]
    }
    set ranked [rank_nets $candidates $pin_x $buffer_y $target $buffer_delay $reach_um $wire_ps_per_um $dbu]
    $clock_iterm connect [lindex $ranked 0]
    set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [sta_name $sram_name]/clk] \
        -buffer_name sram_clock_buffer -net_name sram_clock \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]]

    # The buffer's delay as timed on the first net ranks the nets again. The
    # nets ranked first are then tried in turn, each timed with the buffer
    # on it, and the one nearest the target is kept. A moved pin leaves its
    # nets' estimates stale, so each try estimates them again.
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    foreach candidate $candidates {
        if {[lindex $candidate 0] eq [lindex $ranked 0]} {
            lassign $candidate net x y arrival
            set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / double($dbu)}]
            set offset [expr {[pin_arrival [sta_name $sram_name]/clk] - $arrival - $wire_ps_per_um * $distance}]
        }
    }
    set ranked [rank_nets $candidates $pin_x $buffer_y $target $offset $reach_um $wire_ps_per_um $dbu]
    set best ""
    foreach net [lrange $ranked 0 $trials] {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival [sta_name $sram_name]/clk] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net]
        }
    }
    $input disconnect
    $input connect [lindex $best 1]
    lappend hung [list $sram_name $bank [lindex $best 0]]
}

# Report of what the SRAMs got
estimate_parasitics -placement
puts [format "CTS post: %-52s %8s %8s %8s %8s" "SRAM" engine SRAM lead trial]
foreach item $hung {
    lassign $item sram_name bank trial
    set arrival [pin_arrival [sta_name $sram_name]/clk]
    puts [format "CTS post: %-52s %8.1f %8.1f %8.1f %8.1f" [sta_name $sram_name] $engine_mean($bank) $arrival \
        [expr {$engine_mean($bank) - $arrival}] $trial]
}

# ----------------------------------------------------------------------------
# Scan clock legs
# ----------------------------------------------------------------------------

# In shift mode scan_clk reaches all three trees, and one skew bound holds
# over them. The io and reg trees are far shorter than the core tree behind
# two muxes, so each of their scan_clk legs gets a chain of LVT buffers that
# puts the middle of its registers' arrival window on the middle of the core
# tree's window. Matching the means instead left the reg tree's one-point
# window outside the core window. The windows come from the functional
# clocks, whose trees below the muxes scan_clk shares: a tree's window as
# its functional clock reaches it, less that clock's arrival at its mux leg,
# plus scan_clk's arrival at the mux's other leg. Every leg keeps at least
# one buffer, so that the functional modes' constant on the mux's scan_clk
# pin holds that pin's own net and never the scan_clk net of the core mux's
# leg flops.
set leg_buffer BUFx2_ASAP7_75t_L

proc tree_window {tree_root output} {
    set net [[[ord::get_db_block] findInst $tree_root] findITerm $output]
    set earliest ""
    set latest ""
    set queue [list [$net getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                set output_pin [expr {[regexp {^ICG} [$master getName]] ? "GCLK" : "Y"}]
                lappend queue [[$inst findITerm $output_pin] getNet]
            } elseif {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
                set arrival [pin_arrival [sta_name [$inst getName]]/[[$iterm getMTerm] getName]]
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
    }
    if {$earliest eq ""} {
        error "cts_post: no registers below $tree_root"
    }
    return [list $earliest $latest]
}

proc scan_window {tree_root output functional_leg scan_leg} {
    set offset [expr {[pin_arrival $scan_leg] - [pin_arrival $functional_leg]}]
    return [lmap arrival [tree_window $tree_root $output] {expr {$arrival + $offset}}]
}

proc window_middle {window} {
    return [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
}

set core_window [scan_window u_clocking.u_scan_mux.u_out Y \
    u_clocking.u_scan_mux.u_leg0_gate/CLK u_clocking.u_scan_mux.u_leg1_gate/CLK]
puts [format "CTS post: scan_clk window of the core tree %6.1f to %6.1f ps" {*}$core_window]

set leg_buffers {}
foreach mux {u_clocking.u_io_mux u_clocking.u_reg_mux} {
    set mux_inst [$block findInst $mux.u_mux]
    set before [scan_window $mux.u_mux Y $mux.u_mux/A1 $mux.u_mux/B1]
    set needed [expr {[window_middle $core_window] - [window_middle $before]}]
    lassign [$mux_inst getLocation] x y
    set added 0.0
    set count 0
    while {$count < 24} {
        $mux_inst setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $leg_buffer -load_pins [get_pins $mux.u_mux/B1] \
            -buffer_name scan_leg_delay -net_name scan_leg \
            -location [list [expr {$x / double($dbu)}] [expr {($y + 1000) / double($dbu)}]]]
        $mux_inst setDoNotTouch 1
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        lappend leg_buffers $buffer
        incr count
        estimate_parasitics -placement
        set last [expr {[window_middle [scan_window $mux.u_mux Y $mux.u_mux/A1 $mux.u_mux/B1]] - [window_middle $before]}]
        if {$last >= $needed - ($last - $added) / 2 || $needed <= 0} {
            set added $last
            break
        }
        set added $last
    }
    set after [scan_window $mux.u_mux Y $mux.u_mux/A1 $mux.u_mux/B1]
    puts [format "CTS post: scan_clk leg of %-22s %2d buffers, %5.1f ps for %5.1f ps, window %6.1f to %6.1f ps" \
        $mux $count $added $needed {*}$after]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that the clocks are
# propagated and the port budgets count from the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
