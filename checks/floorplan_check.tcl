# ----------------------------------------------------------------------------
# floorplan_check.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# openroad -exit -no_init checks/floorplan_check.tcl, with CHECK_DEF naming
# the placed DEF. Exits 1 on any failure, also when an input is missing.

set failures 0

proc verdict {name ok detail} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    upvar #0 dbu dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(aspect)        1.5
set target(utilization)   63.0
set target(m7_share)      [expr {1.0 / 3}]
set target(signal_top)    M7
set target(supply_layers) {M9}
set target(channel)       2.5
set target(corridor)      16.0
set target(halo)          1.0
set target(chains)        48
set target(chain_length)  600
set target(tap_row)       14.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set config_file $root/flow/config.mk
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)] || ![file exists $config_file]} {
    puts "FAIL inputs: CHECK_DEF or flow/config.mk missing"
    puts "CHECK FAIL (cannot run)"
    exit 1
}

# Flow settings as written in the design configuration
set channel_config [open $config_file]
while {[gets $channel_config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $channel_config
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER M7_RESERVED BANK_CHANNEL CORRIDOR_MIN
              MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_EDGE_STRIP ROW_MIN_WIDTH CORE_AREA DIE_AREA
              CELL_AREA_RECORDED CORE_UTILIZATION_PCT CORE_ASPECT MACRO_NAME} {
    if {![info exists setting($name)]} {
        puts "FAIL inputs: flow/config.mk sets no $name"
        puts "CHECK FAIL (cannot run)"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$setting(MACRO_NAME).lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict settings.layers [expr {$setting(MAX_ROUTING_LAYER) eq $target(signal_top) && $setting(MIN_ROUTING_LAYER) in {M1 M2}}] \
    "signals $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"
verdict settings.m7_share [expr {abs($setting(M7_RESERVED) - $target(m7_share)) < 0.001}] \
    "M7_RESERVED $setting(M7_RESERVED)"
verdict settings.keepouts [expr {$setting(BANK_CHANNEL) == $target(channel) && $setting(CORRIDOR_MIN) >= $target(corridor) \
    && $setting(MACRO_ROWS_HALO_X) == $target(halo) && $setting(MACRO_ROWS_HALO_Y) == $target(halo) \
    && $setting(ROW_MIN_WIDTH) == $target(tap_row)}] \
    "channel $setting(BANK_CHANNEL), corridor at least $setting(CORRIDOR_MIN), halo $setting(MACRO_ROWS_HALO_X) $setting(MACRO_ROWS_HALO_Y), rows from $setting(ROW_MIN_WIDTH) um"
lassign $setting(CORE_AREA) lx ly ux uy
verdict settings.outline [expr {$setting(CORE_AREA) eq $setting(DIE_AREA) && [um $core_width] == [format %.3f [expr {$ux - $lx}]] \
    && [um $core_height] == [format %.3f [expr {$uy - $ly}]] && $setting(CORE_UTILIZATION_PCT) == $target(utilization) \
    && $setting(CORE_ASPECT) == $target(aspect)}] \
    "CORE_AREA $setting(CORE_AREA) against the DEF's core [um $core_width] x [um $core_height]"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {double($core_height) / $core_width}]
verdict outline [expr {abs($aspect - $target(aspect)) < 0.01 && [$die xMin] == $core_lx && [$die yMin] == $core_ly \
    && [$die xMax] == $core_ux && [$die yMax] == $core_uy}] \
    [format "core %s x %s um, height over width %.4f" [um $core_width] [um $core_height] $aspect]

set macros {}
set macro_area 0.0
set logic_area 0.0
set tap_area   0.0
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
        set logic_area [expr {$logic_area + $area}]
    }
    if {[regexp {^(DFF|SDF)\w+} [$master getName] -> kind]} {
        dict incr flops [$master getName]
    }
}
set core_um2 [expr {double($core_width) * $core_height / ($dbu * $dbu)}]
set start  [expr {100.0 * ($setting(CELL_AREA_RECORDED) + $macro_area) / $core_um2}]
set placed [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_um2}]
set growth [expr {$logic_area / $setting(CELL_AREA_RECORDED)}]
verdict utilization [expr {abs($start - $target(utilization)) <= 0.5 && $growth >= 0.9 && $growth <= 1.4}] \
    [format "synthesized at RTL freeze %.2f%%, placed %.2f%% (cells %.0f, taps %.0f, macros %.0f um2), cells %.2f times the recorded area" \
        $start $placed $logic_area $tap_area $macro_area $growth]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [expr {round([$tech getManufacturingGrid])}]
set m4_lines [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first [lindex $m4_lines 0]
set m4_step  [expr {[lindex $m4_lines 1] - $m4_first}]

# The strip between each macro row and its core edge holds four rows beyond
# the halo, for the SRAM clock buffers
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_strip [expr {round($setting(MACRO_EDGE_STRIP) * $dbu)}]
verdict macros.strip [expr {$edge_strip >= round($target(halo) * $dbu) + 4 * $row_height}] \
    "clock strip $setting(MACRO_EDGE_STRIP) um, halo $target(halo) um, rows [um $row_height] um"

set banks [dict create]
set named 1
foreach inst $macros {
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict lappend banks $bank [list [$inst getName] $inst]
    } else {
        set named 0
    }
}
set pairs {}
foreach bank [lsort -integer [dict keys $banks]] {
    foreach {west east} [lsort -dictionary -index 0 [dict get $banks $bank]] {
        lappend pairs [list $bank [lindex $west 1] [lindex $east 1]]
    }
}
set pairs_per_row [expr {[llength $pairs] / 2}]
verdict macros.banks [expr {$named && [llength $macros] == 16 && [llength $pairs] == 8}] \
    "[llength $macros] macros in [dict size $banks] banks, [llength $pairs] pairs"

set middle [expr {($core_ly + $core_uy) / 2}]
set orient_ok 1
set edge_ok   1
set facing_ok 1
set track_ok  1
set grid_ok   1
set order_ok  1
set turned    {}
set away      {}
set channels  {}
set index 0
foreach pair $pairs {
    lassign $pair bank west east
    set row [expr {$index < $pairs_per_row ? "north" : "south"}]
    set allowed [expr {$row eq "north" ? {R0 MY} : {MX R180}}]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    foreach inst [list $west $east] side {west east} {
        set box [$inst getBBox]
        if {[$inst getOrient] ni $allowed} {
            set orient_ok 0
            lappend turned "[$inst getName] [$inst getOrient]"
        }
        # The clock strip, plus at most one M4 pitch that puts the pins on
        # their tracks
        set strip [expr {$row eq "north" ? $core_uy - [$box yMax] : [$box yMin] - $core_ly}]
        if {$strip < $edge_strip || $strip >= $edge_strip + $m4_step} {
            set edge_ok 0
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            set grid_ok 0
        }

        # Signal pins on the channel side, clock at the core edge's end
        set clock_box [[$inst findITerm clk] getBBox]
        set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
        set pins_at_west [expr {[$clock_box xMin] - [$box xMin] < [$box xMax] - [$clock_box xMax]}]
        set clock_inner [expr {$row eq "north" ? [$box yMax] - $clock_y < [$box getDY] / 4 : $clock_y - [$box yMin] < [$box getDY] / 4}]
        if {($side eq "west" && $pins_at_west) || ($side eq "east" && !$pins_at_west) || !$clock_inner} {
            set facing_ok 0
            lappend away "[$inst getName] faces away"
        }
        if {($clock_y - $m4_first) % $m4_step} {
            set track_ok 0
        }
    }
    if {[$east_box xMin] - [$west_box xMax] != round($target(channel) * $dbu)} {
        set facing_ok 0
        lappend away "bank $bank channel [um [expr {[$east_box xMin] - [$west_box xMax]}]] um"
    }
    lappend channels [list $bank [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax] $row [$west_box xMin]]
    incr index
}
verdict macros.orientation $orient_ok "north R0 and MY, south MX and R180[join [linsert $turned 0 {}] {, }]"
verdict macros.facing $facing_ok "pins open into $target(channel) um channels, clock pins at the core edge[join [linsert $away 0 {}] {, }]"
verdict macros.edges $edge_ok "rows [um $edge_strip] um off the north and south core edges"
verdict macros.grid [expr {$grid_ok && $track_ok}] "on the manufacturing grid, pins on the M4 tracks"

# Banks in order from west to east in each row
foreach row {north south} {
    set slots {}
    foreach channel $channels {
        if {[lindex $channel 5] eq $row} {
            lappend slots [list [lindex $channel 6] [lindex $channel 0]]
        }
    }
    set order {}
    foreach slot [lsort -integer -index 0 $slots] {
        lappend order [lindex $slot 1]
    }
    if {$order ne [lsort -integer $order]} {
        set order_ok 0
    }
    set row_banks($row) $order
}
verdict macros.banks_order $order_ok "north banks $row_banks(north), south banks $row_banks(south)"

# Rows add up to the core width
foreach row {north south} {
    set spans {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {($row eq "north") == ([$box yMin] > $middle)} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set sum 0
    set last $core_lx
    set gaps {}
    foreach span $spans {
        lappend gaps [expr {[lindex $span 0] - $last}]
        incr sum [expr {[lindex $span 1] - $last}]
        set last [lindex $span 1]
    }
    lappend gaps [expr {$core_ux - $last}]
    incr sum [expr {$core_ux - $last}]
    set inner [lrange $gaps 1 end-1]
    set corridor 0
    if {$row eq "south" && [llength $spans] == 8} {
        set corridor [lindex $inner 3]
        set corridor_span [list [lindex $spans 3 1] [lindex $spans 4 0]]
    }
    verdict rows.$row [expr {$sum == $core_width && [llength $spans] == 8 && ($row eq "north" || $corridor >= $target(corridor) * $dbu)}] \
        "strips [um [lindex $gaps 0]] and [um [lindex $gaps end]] um, [expr {$row eq "south" ? "corridor [um $corridor] um, " : ""}]sum [um $sum] of [um $core_width] um"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels free of cells and covered by placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covered 0
foreach channel $channels {
    lassign $channel bank x1 y1 x2 y2
    foreach box $blockages {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
            incr covered
            break
        }
    }
}

set intruders 0
set halo [expr {round($target(halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo \
                && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict keepouts.channels [expr {$covered == [llength $channels]}] "$covered of [llength $channels] channels under placement blockages"
verdict keepouts.halos [expr {$intruders == 0}] "$intruders cells inside a macro's $target(halo) um halo or channel"

# Rows wide enough for taps, and a tap in each
set narrow 0
set untapped 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows
    if {[$box dx] < round($target(tap_row) * $dbu)} {
        incr narrow
    }
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach tap [dict get $taps_by_row [$box yMin]] {
            if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr untapped
    }
}
verdict keepouts.rows [expr {$narrow == 0 && $untapped == 0 && $rows > 0}] \
    "$rows row pieces, $narrow under $target(tap_row) um, $untapped without a tap"

# Reserved M7 stripes of full height, a third of the tracks, no supply wiring
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= $core_ly && [$box yMax] >= $core_uy} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
set total 0
set reserved 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x < $core_lx || $x > $core_ux} {
        continue
    }
    incr total
    foreach stripe $stripes {
        if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} {
            incr reserved
            break
        }
    }
}
set share [expr {$total ? double($reserved) / $total : 0}]
set in_stripes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layers [list [$box getTechLayer]]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layers [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]]
            } else {
                set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
            }
            if {$m7 ni $layers} {
                continue
            }
            foreach stripe $stripes {
                if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
                    incr in_stripes
                    break
                }
            }
        }
    }
}
# At least a third in whole tracks, and no more than 2% over
set needed [expr {int(ceil($total * $target(m7_share)))}]
verdict keepouts.m7 [expr {$reserved >= $needed && $share - $target(m7_share) <= 0.02 && $in_stripes == 0}] \
    [format "%d stripes hold %d of %d M7 tracks (%.1f%%), %d supply shapes inside" [llength $stripes] $reserved $total [expr {100 * $share}] $in_stripes]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set side_ok  1
set layer_ok 1
set placed_ok 1
set by_side [dict create]
set side_details {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $target(supply_layers)} {
                    set layer_ok 0
                    lappend side_details "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        set placed_ok 0
        lappend side_details "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set expected [expr {[string match desc_* $name] ? "west" : [string match exp_* $name] ? "east" : "south"}]
    if {$side ne $expected} {
        set side_ok 0
        lappend side_details "$name on the $side edge"
    }
    set layers [expr {$side eq "south" ? {M5} : {M4 M6}}]
    if {$layer ni $layers} {
        set layer_ok 0
        lappend side_details "$name on $layer"
    }
    dict lappend by_side $side [list $name [expr {$side eq "south" ? $cx : $cy}] $cx]
}
verdict pins.placed $placed_ok "every port has one placed pin [join [lrange $side_details 0 4] {, }]"
verdict pins.sides $side_ok "descriptors west, export east, the rest south"
verdict pins.layers $layer_ok "M4 and M6 west and east, M5 south, supply pins on M9"

# Bit order along the edges, south to north
proc edge_order {pins} {
    set names {}
    foreach pin [lsort -integer -index 1 $pins] {
        lappend names [lindex $pin 0]
    }
    return $names
}
proc bus_rank {name scalars} {
    set position [lsearch -exact $scalars $name]
    if {$position >= 0} {
        return $position
    }
    regexp {\[(\d+)\]$} $name -> index
    return [expr {[llength $scalars] + $index}]
}
foreach side {west east} scalars {{desc_valid desc_ready} {exp_valid exp_ready}} {
    set names [edge_order [expr {[dict exists $by_side $side] ? [dict get $by_side $side] : {}}]]
    set ranks {}
    foreach name $names {
        lappend ranks [bus_rank $name $scalars]
    }
    set ascending [expr {[llength $ranks] > 0}]
    for {set i 1} {$i < [llength $ranks]} {incr i} {
        if {[lindex $ranks $i] <= [lindex $ranks [expr {$i - 1}]]} {
            set ascending 0
        }
    }
    verdict pins.order_$side $ascending "[llength $names] pins from [lindex $names 0] to [lindex $names end]"
}

# pll_a and pll_b next to each other in the south corridor
set south_names [edge_order [expr {[dict exists $by_side south] ? [dict get $by_side south] : {}}]]
set a [lsearch -exact $south_names pll_a]
set b [lsearch -exact $south_names pll_b]
set pll_x {}
foreach pin [expr {[dict exists $by_side south] ? [dict get $by_side south] : {}}] {
    if {[lindex $pin 0] in {pll_a pll_b}} {
        lappend pll_x [lindex $pin 2]
    }
}
set inside [expr {[info exists corridor_span] && [llength $pll_x] == 2}]
foreach x $pll_x {
    if {$inside && ($x < [lindex $corridor_span 0] || $x > [lindex $corridor_span 1])} {
        set inside 0
    }
}
verdict pins.clocks [expr {$a >= 0 && $b >= 0 && abs($a - $b) == 1 && $inside}] \
    "pll_a and pll_b at [join [lmap x $pll_x {um $x}] { and }] um, adjacent, in the south corridor"

# M5 pins clear of the M5 straps
set clashes 0
set m5 [$tech findLayer M5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m5} {
                continue
            }
            foreach net [list [$block findNet VDD] [$block findNet VSS]] {
                foreach swire [$net getSWires] {
                    foreach wire [$swire getWires] {
                        if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire xMax] + 40 > [$box xMin] \
                                && [$wire xMin] - 40 < [$box xMax] && [$wire yMin] - 40 < [$box yMax]} {
                            incr clashes
                        }
                    }
                }
            }
        }
    }
}
verdict pins.straps [expr {$clashes == 0}] "$clashes M5 pins within 40 nm of an M5 strap"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Follows a net back through buffers and inverters to the port or flop
# output that drives it, and counts the inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            return [list flop $inst $inversions]
        }
        if {[regexp {^(CK)?INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
            return [list cell $master $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

# Free spare flops are off the chains, their scan input and enable tied in
# their cluster, and the spare cell measurement checks them. A spare flop
# whose D an ECO has moved off the tie nets is in use and scanned as a
# register.
set plain 0
set spare_flops 0
set scan_flops {}
set used_spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN} $master]} {
        incr plain
    } elseif {[regexp {^SDFH} $master] && [regexp {^spare_(\d\d)_} [$inst getName] -> cluster]} {
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [$data getName] in [list spare_${cluster}_lo spare_${cluster}_hi]} {
            incr spare_flops
        } else {
            lappend scan_flops $inst
            lappend used_spares $inst
        }
    } elseif {[regexp {^SDFH} $master]} {
        lappend scan_flops $inst
    }
}
set enable_bad 0
set enable_off {}
foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm SE] getNet]] kind name inversions
    if {$kind ne "port" || $name ne "scan_en" || $inversions % 2} {
        incr enable_bad
        lappend enable_off $inst
    }
}
set in_use [expr {[llength $used_spares] ? ", [llength $used_spares] of them spare flops in use" : ""}]
verdict scan.flops [expr {$plain == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops$in_use, $spare_flops spare flops aside, $plain plain DFFHQN left, flops by cell: $flops"
verdict scan.enable [expr {$enable_bad == 0}] "$enable_bad scan flops whose SE is not scan_en through buffers"

# Each scan input starts a chain, each flop feeds at most one scan input
set unstitched 0
set next [dict create]
set heads {}
foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm SI] getNet]] kind from
    if {$kind eq "port" && [string match scan_in* $from]} {
        lappend heads [list $from $inst]
    } elseif {$kind eq "flop"} {
        dict lappend next [$from getName] $inst
    } else {
        incr unstitched
    }
}
set chained [dict create]
set reached 0
set longest 0
set forks 0
foreach head $heads {
    set length 0
    set inst [lindex $head 1]
    while {$inst ne "" && $length <= [llength $scan_flops]} {
        incr length
        dict set chained [$inst getName] 1
        set followers [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : {}}]
        if {[llength $followers] > 1} {
            incr forks
        }
        set inst [lindex $followers 0]
    }
    incr reached $length
    set longest [expr {max($longest, $length)}]
}
if {$unstitched} {
    verdict scan.chains 0 "$unstitched of [llength $scan_flops] scan flops have no scan input yet"
} else {
    verdict scan.chains [expr {[llength $heads] <= $target(chains) && $longest <= $target(chain_length) \
        && $forks == 0 && $reached == [llength $scan_flops]}] \
        "[llength $heads] chains, longest $longest flops, $reached of [llength $scan_flops] flops reached, $forks forks"
}

# Spare flops in use, each on a chain with its SE on scan_en
set spares_off {}
foreach inst $used_spares {
    set faults {}
    if {![dict exists $chained [$inst getName]]} {
        lappend faults "on no chain"
    }
    if {$inst in $enable_off} {
        lappend faults "SE not on scan_en"
    }
    if {[llength $faults]} {
        lappend spares_off "[$inst getName] [join $faults { and }]"
    }
}
verdict scan.spares [expr {[llength $spares_off] == 0}] \
    "[expr {[llength $used_spares] - [llength $spares_off]}] of [llength $used_spares] spare flops in use on a chain\
    with SE on scan_en[join [linsert [lrange $spares_off 0 5] 0 {}] {, }]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal wiring in the DEF's NETS section
set high 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
set top_level [[$tech findLayer $target(signal_top)] getRoutingLevel]
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(M\d+)} $line -> layer_name]} {
        if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
close $def_file
verdict routing.layers [expr {$high == 0}] "$high signal wire segments above $target(signal_top)"

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
