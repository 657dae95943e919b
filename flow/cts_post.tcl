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

# The SRAMs have a clock sub-tree of their own. The macros' clock pins lie at
# the core-edge end of the bank channels, 84 um from the channel mouths, and
# each takes 25 fF. Each macro's clock comes from its own clock gate
# (ftu_sram), which is the leaf of the sub-tree: the two gates of a channel
# stand in the strip between the macro row and the core edge, beside the two
# clock pins that open into it, and each drives its own pin. Each gate has
# a channel buffer of its own at the channel's mouth, which drives it over
# the macros: a gate's clock pin takes 7 fF, and one buffer that drove both
# gates over the 88 um left 92 ps of slew at FF on their pins. Two hubs in
# the middle band drive eight channel buffers each, and a centre buffer
# drives both hubs. Every channel buffer has the same wire to its gate, and
# the hubs stand at their channels' mean, so the sixteen pins arrive within
# a few picoseconds of each other. The gates take the place of the leaf
# buffers that drove two pins each in release 1.2, so the sub-tree keeps its
# depth: an SLVT ICGx8DC driving one pin is about 8 ps faster at SS than an
# SLVT BUFx16f driving two.
#
# The sub-tree takes its clock from the core tree's root buffer: a trunk
# buffer beside it, a repeater half way up the corridor and a centre buffer
# at the die's centre, which drives the hubs. That is as fast as the
# sub-tree can be made, and it reaches the SRAMs about when the engines'
# gated trees reach their registers. The Vt flavours of the trunk, the
# repeater, the centre buffer and the hubs are then set on the routed wires
# (sram_balance.tcl), which moves no wire, so that the SRAMs arrive
# SRAM_CLOCK_LEAD ahead of the mean arrival at their engine's registers at
# SS (SRAM clock lead in the architecture, clock tree). Tried and left: a
# trunk from the scan mux output with BUFx2 chain cells and BUFx8 leaves,
# channel buffers that drive the pins from the mouths without leaves, and a
# chain of delay cells at the centre; each reached the SRAMs after the
# registers, since a clock pin takes 25 fF and the wires are long.
set sram_lead     $::env(SRAM_CLOCK_LEAD)
set centre_cell   BUFx16f_ASAP7_75t_SL
set hub_cell      BUFx16f_ASAP7_75t_SL
set channel_cell  BUFx16f_ASAP7_75t_SL
set gate_cell     ICGx8DC_ASAP7_75t_SL
set trunk_cell    BUFx16f_ASAP7_75t_SL
set mouth_um      2.0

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

# A sub-tree buffer on a clock net of its own. Detailed placement legalizes
# it at the end of this script.
proc sram_tree_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cts_post: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# The row nearest a height, inside the core
proc row_at {block y} {
    set best ""
    foreach row [$block getRows] {
        set row_y [[$row getBBox] yMin]
        if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
            set best $row_y
        }
    }
    return $best
}

# Channels: the clock pins of a bank pair lie on either side of one channel,
# at the same height. Pins are grouped by row and by x within 5 um.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set pins {}
foreach pin $::sram_clock_pins {
    set sram [$block findInst [lindex $pin 0]]
    lassign [iterm_centre [$sram findITerm clk]] x y
    set box [$sram getBBox]
    set row [expr {[$box yMin] > $die_middle ? "north" : "south"}]
    lappend pins [list $row $x $y $sram]
}
set channels {}
foreach row {north south} {
    set row_pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $row]]
    set group {}
    foreach pin $row_pins {
        if {[llength $group] && [lindex $pin 1] - [lindex $group end 1] > 5 * $dbu} {
            lappend channels [list $row $group]
            set group {}
        }
        lappend group $pin
    }
    if {[llength $group]} {
        lappend channels [list $row $group]
    }
}
foreach channel $channels {
    if {[llength [lindex $channel 1]] != 2} {
        error "cts_post: a channel of the [lindex $channel 0] row has [llength [lindex $channel 1]] SRAM clock pins"
    }
}
if {[llength $channels] * 2 != [llength $::sram_clock_pins]} {
    error "cts_post: [llength $::sram_clock_pins] SRAM clock pins in [llength $channels] channels"
}

# Leaves in the strip at the core edge, channel buffers at the mouths
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set feeds {}
foreach channel $channels {
    lassign $channel row group
    set x [expr {([lindex $group 0 1] + [lindex $group 1 1]) / 2}]
    set macro_box [[lindex $group 0 3] getBBox]
    if {$row eq "north"} {
        set leaf_y [row_at $block [expr {[$core yMax] - $row_height}]]
        set feed_y [row_at $block [expr {[$macro_box yMin] - round($mouth_um * $dbu)}]]
    } else {
        set leaf_y [row_at $block [$core yMin]]
        set feed_y [row_at $block [expr {[$macro_box yMax] + round($mouth_um * $dbu)}]]
    }
    lappend feeds [list $index $row $x $feed_y $leaf_y $group]
    incr index
}

# Hubs west and east of the die's centre line, each at its feeds' mean
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set hub_y [row_at $block $die_middle]
foreach side {west east} {
    set members($side) {}
    foreach feed $feeds {
        if {($side eq "west") == ([lindex $feed 2] < $die_centre)} {
            lappend members($side) $feed
        }
    }
    if {[llength $members($side)] == 0} {
        error "cts_post: no channel on the $side side"
    }
    set sum 0
    foreach feed $members($side) {
        incr sum [lindex $feed 2]
    }
    set hub_x($side) [expr {$sum / [llength $members($side)]}]
}

# The engines' register arrivals are read before anything hangs on the
# tree. (Hung on the scan mux output with its first cell at the centre, the
# sub-tree's wire slowed the whole tree by 60 ps.)
foreach pin $::sram_clock_pins {
    regexp {g_bank\\?\[(\d+)\\?\]} [lindex $pin 0] -> bank
    if {![info exists ::engine_mean($bank)]} {
        set ::engine_mean($bank) [engine_arrival $bank]
    }
}

# The tap: the tree builder's root buffer behind the scan mux. Its output
# is the only net of the free tree before the clock gates but one leaf net,
# and the gated trees reach the engine registers 200 ps later. The trunk
# buffer beside the root buffer drives the wire up the corridor to a
# repeater half way, which drives the centre buffer at the die's centre.
set mux_net [output_net [$block findInst u_clocking.u_scan_mux.u_out]]
set root_loads {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
if {[llength $root_loads] != 1 || ![regexp {^BUF} [[[[lindex $root_loads 0] getInst] getMaster] getName]]} {
    error "cts_post: the scan mux output drives [llength $root_loads] pins, not the tree's root buffer alone"
}
set root_buffer [[lindex $root_loads 0] getInst]
set tap_net [output_net $root_buffer]
lassign [$root_buffer getLocation] root_x root_y
set centre_x [expr {($hub_x(west) + $hub_x(east)) / 2}]

set ::sram_gates {}
set trunk_inst [sram_tree_buffer sram_clock_trunk $trunk_cell $root_x [expr {$root_y + $row_height}] $tap_net]
set repeater [sram_tree_buffer sram_clock_repeater $trunk_cell $centre_x [row_at $block [expr {($root_y + $hub_y) / 2}]] \
    [output_net $trunk_inst]]
set centre [sram_tree_buffer sram_clock_centre $centre_cell $centre_x $hub_y [output_net $repeater]]
foreach side {west east} {
    set hub($side) [sram_tree_buffer sram_clock_hub_$side $hub_cell $hub_x($side) $hub_y [output_net $centre]]
    foreach feed $members($side) {
        lassign $feed index row x feed_y leaf_y group
        # The channel's two gates side by side at the leaf, the west pin's
        # gate to the west, and each with its own channel buffer at the
        # mouth; detailed placement legalizes them below.
        set gate_master [$db findMaster $gate_cell]
        if {$gate_master eq "NULL"} {
            error "cts_post: no master $gate_cell"
        }
        set gate_x [expr {$x - [$gate_master getWidth]}]
        set half 0
        foreach pin $group {
            set channel_inst [sram_tree_buffer sram_clock_channel_${index}_$half $channel_cell \
                [expr {$gate_x + [$gate_master getWidth] / 2}] $feed_y [output_net $hub($side)]]
            incr half
            set sram [lindex $pin 3]
            set gate [$block findInst $::sram_clock_gate([$sram getName])]
            if {$gate eq "NULL"} {
                error "cts_post: no clock gate for [$sram getName]"
            }
            $gate setDoNotTouch 0
            if {![$gate swapMaster $gate_master]} {
                error "cts_post: [$gate getName] cannot take $gate_cell"
            }
            $gate setLocation $gate_x $leaf_y
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect [output_net $channel_inst]
            $gate setDoNotTouch 1
            lappend ::sram_gates $gate
            incr gate_x [$gate_master getWidth]
        }
    }
}
# The sub-tree's nets from the trunk to the leaves route at twice the width
# and spacing, which lowers the resistance of their long wires: the
# estimates then put the SRAMs 22 ps earlier. The routed wires put them
# about 20 ps later than the estimates do, which the routed balance reads.
create_ndr -name sram_clock -width *2 -spacing *2
foreach inst [$block getInsts] {
    if {[regexp {^sram_clock_(trunk|repeater|centre|hub_\w+|channel_\d+_\d)$} [$inst getName]]} {
        assign_ndr -ndr sram_clock -net [[[$inst findITerm Y] getNet] getName]
    }
}
estimate_parasitics -placement

# Mean lead of the SRAM clocks before their engines' registers
proc sram_leads {} {
    upvar #0 sram_clock_pins sram_clock_pins engine_mean engine_mean
    set leads {}
    foreach pin $sram_clock_pins {
        set name [lindex $pin 0]
        regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
        if {![info exists engine_mean($bank)]} {
            set engine_mean($bank) [engine_arrival $bank]
        }
        lappend leads [expr {$engine_mean($bank) - [pin_arrival [sta_name $name]/clk]}]
    }
    return $leads
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The sub-tree is dont_touch, so that repair leaves it; so are the gates,
# above
foreach inst [$block getInsts] {
    if {[regexp {^sram_clock_} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Report of what the SRAMs got
set leads [sram_leads]
puts [format "CTS post: SRAM clock sub-tree, %d channels, lead %.1f ps (%.1f to %.1f) for %.1f ps" \
    [llength $channels] [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $sram_lead]
puts [format "CTS post: %-52s %8s %8s %8s" "SRAM" engine SRAM lead]
foreach pin $::sram_clock_pins lead $leads {
    set name [sta_name [lindex $pin 0]]
    regexp {g_bank\[(\d+)\]} $name -> bank
    puts [format "CTS post: %-52s %8.1f %8.1f %8.1f" $name $::engine_mean($bank) [pin_arrival $name/clk] $lead]
}
puts [format "CTS post: %-24s %8.1f ps" "tap [$tap_net getName]" [pin_arrival sram_clock_trunk/A]]
foreach inst [$block getInsts] {
    if {[regexp {^sram_clock_(trunk|repeater|centre|hub_west|channel_0_0)$} [$inst getName]]} {
        puts [format "CTS post: %-24s %-24s %8.1f ps" [$inst getName] [[$inst getMaster] getName] \
            [pin_arrival [$inst getName]/Y]]
    }
}
set gate [lindex $::sram_gates 0]
puts [format "CTS post: %-52s %-24s %8.1f ps" [sta_name [$gate getName]] [[$gate getMaster] getName] \
    [pin_arrival [sta_name [$gate getName]]/GCLK]]
# A sub-tree that misses the lead by more than 40 ps is broken, not trimmed
if {abs([mean $leads] - $sram_lead) > 40} {
    error "cts_post: the sub-tree leaves the SRAM clocks [format %.1f [mean $leads]] ps ahead of the registers"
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
