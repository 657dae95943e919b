# ----------------------------------------------------------------------------
# clock_root.tcl  Clock muxes fixed in the south corridor at their pins
# ----------------------------------------------------------------------------

# The timing-driven placer pulls the muxes towards the registers, and the
# tree builder then buffers the long port nets of one leg alone. Placing
# them here, before global placement, keeps each leg from its pin to its mux
# a few microns long and alike for pll_a and pll_b.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "clock_root: no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock_root: no instance $name"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Occupied spans of each row, from the taps and the cells already fixed here.
# Hooks run inside a procedure, so the table is global.
set ::clock_root_occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend ::clock_root_occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_span {spans x1 x2} {
    foreach span $spans {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Nearest free site to a target, searched over the rows near it
proc place_fixed {block name x y} {
    upvar #0 clock_root_occupied occupied
    set inst  [find_inst $block $name]
    if {![$inst isDoNotTouch]} {
        error "clock_root: $name is not kept as instantiated"
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > 4000} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set start [expr {[$box xMin] + $site * round(double($x - $width / 2 - [$box xMin]) / $site)}]
        for {set step 0} {$step < 200} {incr step} {
            foreach x1 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set x2 [expr {$x1 + $width}]
                if {$x1 < [$box xMin] || $x2 > [$box xMax] || ![free_span $spans $x1 $x2]} {
                    continue
                }
                set cost [expr {abs($x1 + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x1 $row_y [$row getOrient]]
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock_root: no free site for $name"
    }
    lassign $best cost x1 row_y orient
    $inst setOrient $orient
    $inst setLocation $x1 $row_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $row_y [list $x1 [expr {$x1 + $width}]]
    return $inst
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Rows counted up from the south edge, at the pins' x. pll_a's leg lies west
# of the centre line between pll_a and pll_b, pll_b's leg east of it.
proc row_y {block index} {
    set box [[lindex [$block getRows] 0] getBBox]
    return [expr {[[$block getCoreArea] yMin] + $index * ([$box yMax] - [$box yMin])}]
}

set centre   [expr {([pin_x $block pll_a] + [pin_x $block pll_b]) / 2}]
set scan_x   [pin_x $block scan_clk]
set io_x     [pin_x $block clk_io]
set reg_x    [pin_x $block clk_reg]
set gate_off [expr {round(0.6 * $dbu)}]
set flop_off [expr {round(2.0 * $dbu)}]

# Port buffers
# A port that switches needs a buffer of its own, and global placement
# buffers no input under case analysis. pll_a, pll_b and scan_clk get
# SLVT buffers at their pins, which also give the mux flops on the port
# nets a tree, and clk_sel a plain one. The PLL buffers are BUFx3, whose
# high-phase shift is 0.2 ps lower at SS and 0.2 ps higher at FF than
# BUFx6f's, which leaves the muxes' sum centred at both corners.
proc buffer_port {block port master} {
    set db  [ord::get_db]
    set net [$block findNet $port]
    set buffered [odb::dbNet_create $block ${port}_buffered]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffered
        $inst setDoNotTouch $kept
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${port}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setDoNotTouch 1
    return [$buffer getName]
}

set clock_cells {}
lappend clock_cells \
    [place_fixed $block [buffer_port $block pll_a   BUFx3_ASAP7_75t_SL]  [expr {$centre - $gate_off}] [row_y $block 0]] \
    [place_fixed $block [buffer_port $block pll_b   BUFx3_ASAP7_75t_SL]  [expr {$centre + $gate_off}] [row_y $block 0]] \
    [place_fixed $block [buffer_port $block scan_clk BUFx6f_ASAP7_75t_SL] [pin_x $block scan_clk] [row_y $block 2]] \
    [place_fixed $block [buffer_port $block clk_sel BUFx2_ASAP7_75t_R]  [pin_x $block clk_sel] [row_y $block 1]]

# PLL mux: gates, then NOR and inverter above the centre line
lappend clock_cells \
    [place_fixed $block u_clocking.u_pll_mux.u_leg0_gate [expr {$centre - $gate_off}] [row_y $block 1]] \
    [place_fixed $block u_clocking.u_pll_mux.u_leg1_gate [expr {$centre + $gate_off}] [row_y $block 1]] \
    [place_fixed $block u_clocking.u_pll_mux.u_merge     [expr {$centre - 200}] [row_y $block 2]] \
    [place_fixed $block u_clocking.u_pll_mux.u_out       [expr {$centre + 200}] [row_y $block 2]]

# Scan mux one pair of rows up, its scan_clk leg on the east
lappend clock_cells \
    [place_fixed $block u_clocking.u_scan_mux.u_leg0_gate [expr {$centre - $gate_off}] [row_y $block 3]] \
    [place_fixed $block u_clocking.u_scan_mux.u_leg1_gate [expr {$centre + $gate_off}] [row_y $block 3]] \
    [place_fixed $block u_clocking.u_scan_mux.u_merge     [expr {$centre - 200}] [row_y $block 4]] \
    [place_fixed $block u_clocking.u_scan_mux.u_out       [expr {$centre + 200}] [row_y $block 4]]

# io and reg muxes west of the PLL legs, by their pins
lappend clock_cells \
    [place_fixed $block u_clocking.u_io_mux.u_mux         [expr {$io_x - $flop_off}] [row_y $block 0]] \
    [place_fixed $block u_clocking.u_io_mux.u_select_inv  [expr {$io_x - $flop_off}] [row_y $block 1]] \
    [place_fixed $block u_clocking.u_reg_mux.u_mux        [expr {$reg_x - $flop_off}] [row_y $block 2]] \
    [place_fixed $block u_clocking.u_reg_mux.u_select_inv [expr {$reg_x - $flop_off}] [row_y $block 3]]

# Leg flops beside their gates, on their leg's side, all four of each leg.
# Left to the placer, pll_a's confirm flop went a few rows away onto the
# port buffer's net, whose longer wire widened the rise-to-fall sum at the
# first mux (run record r05, section 5).
foreach mux {pll scan} first_row {0 4} {
    foreach flop {sync confirm enable on} row [list $first_row [expr {$first_row + 1}] [expr {$first_row + 2}] \
            [expr {$first_row + 3}]] {
        lappend clock_cells \
            [place_fixed $block u_clocking.u_${mux}_mux.u_leg0_$flop [expr {$centre - $flop_off - 1500}] [row_y $block $row]] \
            [place_fixed $block u_clocking.u_${mux}_mux.u_leg1_$flop [expr {$centre + $flop_off + 1500}] [row_y $block $row]]
    }
}

# Report
foreach inst $clock_cells {
    lassign [$inst getLocation] x y
    puts [format "Clock root: %-36s %-24s at %8.3f %7.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
puts "Clock root: [llength $clock_cells] mux cells fixed"

# Keep-out for the placer over the root. The root nets are a few microns
# long and their rise-to-fall sums are trimmed to tenths of a picosecond, so
# the logic that global placement put between the fixed cells moved the
# router's access to a leg flop's clock pin and the mux output's wire, and
# the sum at the first mux by 0.02 ps (run record r07). A soft blockage over
# the root cells and one site row above them keeps placed logic out; repair
# and clock tree buffers may still be legalized into it.
set keep_box {}
foreach inst $clock_cells {
    set box [$inst getBBox]
    if {![llength $keep_box]} {
        set keep_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $keep_box x1 y1 x2 y2
        set keep_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
set row_height [expr {[row_y $block 1] - [row_y $block 0]}]
lassign $keep_box x1 y1 x2 y2
set keep_out [odb::dbBlockage_create $block [expr {$x1 - round(0.54 * $dbu)}] $y1 \
    [expr {$x2 + round(0.54 * $dbu)}] [expr {$y2 + $row_height}]]
$keep_out setSoft
puts [format "Clock root: soft keep-out %.3f %.3f to %.3f %.3f" [expr {($x1 - round(0.54 * $dbu)) / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {($x2 + round(0.54 * $dbu)) / double($dbu)}] [expr {($y2 + $row_height) / double($dbu)}]]

# The test pins' constants are lifted for the placer's buffering and repair
source [file join [file dirname [info script]] test_nets.tcl]
