# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location in each clock tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set chain_count  48
set chain_limit  600
set port_buffer  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------------------

# A flop belongs to the tree whose mux output its clock pin reaches, back
# through clock gates, buffers and inverters.
set tree_roots [dict create \
    u_clocking.u_scan_mux.u_out core \
    u_clocking.u_io_mux.u_mux   io \
    u_clocking.u_reg_mux.u_mux  reg]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_tree {net roots} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $roots [$inst getName]]} {
            return [dict get $roots [$inst getName]]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops stay off the chains (architecture, spare cells and ECOs):
# their scan input and enable are tied in their cluster.
set scan_flops {}
set unscanned  {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[regexp {^SDFH} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend unscanned $inst
    }
}

set tree_of_net [dict create]
set members [dict create core {} io {} reg {}]
foreach inst $scan_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $tree_of_net $key]} {
        dict set tree_of_net $key [clock_tree $clock_net $tree_roots]
    }
    set tree [dict get $tree_of_net $key]
    if {$tree eq ""} {
        error "scan_stitch: the clock of [$inst getName] reaches no tree root"
    }
    dict lappend members $tree $inst
}

# Only the clock mux flops and the reset synchronizers stay unscanned, and
# they have asynchronous set and clear.
foreach inst $unscanned {
    if {![regexp {^DFFASRHQN} [[$inst getMaster] getName]] \
            || ![regexp {^u_clocking\.} [$inst getName]]} {
        error "scan_stitch: [$inst getName] is neither scanned nor a clock mux or reset synchronizer flop"
    }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# Every synchronizer (ftu_sync, also the FIFO pointer ones) holds registers
# stage1 and stage2 for each bit. A first stage is stitched straight into
# its own second stage, so its output reaches no other flop and no chain
# ends on it.
set stages [dict create]
foreach inst $scan_flops {
    if {[regexp {^(.+_sync)\.stage([12])((?:\\\[\d+\\\])?)\$} [$inst getName] -> sync stage bit]} {
        dict set stages "$sync$bit" $stage $inst
    }
}
set first_stages {}
set second_of [dict create]
dict for {key pair} $stages {
    if {![dict exists $pair 1] || ![dict exists $pair 2]} {
        error "scan_stitch: synchronizer bit $key lacks a stage"
    }
    set first  [dict get $pair 1]
    set second [dict get $pair 2]
    if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
        error "scan_stitch: the stages of synchronizer bit $key have different clocks"
    }
    lappend first_stages [$first getName]
    dict set second_of [$first getName] $second
}

# ----------------------------------------------------------------------------
# Order along a Hilbert curve
# ----------------------------------------------------------------------------

set hilbert_order 10
set hilbert_size  [expr {1 << $hilbert_order}]
set scale [expr {double($hilbert_size - 1) / max([$die dx], [$die dy])}]

proc hilbert_index {size x y} {
    set index 0
    for {set s [expr {$size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A unit is one flop, or a synchronizer's first stage with its second
set second_stages {}
dict for {first second} $second_of {
    lappend second_stages [$second getName]
}

set units [dict create]
dict for {tree flops} $members {
    set keyed {}
    foreach inst $flops {
        if {[$inst getName] in $second_stages} {
            continue
        }
        lassign [centre $inst] x y
        set index [hilbert_index $hilbert_size [expr {int(($x - [$die xMin]) * $scale)}] \
            [expr {int(($y - [$die yMin]) * $scale)}]]
        set unit [list $inst]
        if {[dict exists $second_of [$inst getName]]} {
            lappend unit [dict get $second_of [$inst getName]]
        }
        lappend keyed [list $index $unit]
    }
    dict set units $tree [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# ----------------------------------------------------------------------------
# Chains per tree
# ----------------------------------------------------------------------------

# Each tree gets enough chains to stay within the limit, and the rest go
# where the chains are longest.
set chains_of [dict create]
set total 0
dict for {tree flops} $members {
    set count [llength $flops]
    dict set chains_of $tree [expr {$count ? max(1, int(ceil($count / double($chain_limit)))) : 0}]
    incr total [dict get $chains_of $tree]
}
if {$total > $chain_count} {
    error "scan_stitch: [llength $scan_flops] flops need $total chains of at most $chain_limit"
}
while {$total < $chain_count} {
    set longest ""
    dict for {tree flops} $members {
        set chains [dict get $chains_of $tree]
        if {$chains == 0} {
            continue
        }
        set length [expr {double([llength $flops]) / $chains}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $tree
            set longest_length $length
        }
    }
    dict incr chains_of $longest
    incr total
}

# Consecutive runs of units, each close to an equal share of the tree's flops
proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_in_corner {block} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in*} [$bterm getName]]} {
            lappend xs [lindex [pin_centre $bterm] 0]
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [[$block getDieArea] yMin]]
}
lassign [scan_in_corner $block] corner_x corner_y

set chains {}
dict for {tree tree_units} $units {
    set chains_here [dict get $chains_of $tree]
    set remaining [llength [dict get $members $tree]]
    set chain {}
    set length 0
    foreach unit $tree_units {
        lappend chain {*}$unit
        incr length [llength $unit]
        if {$length >= double($remaining) / $chains_here && $chains_here > 1} {
            lappend chains [list $tree $chain]
            incr remaining -$length
            incr chains_here -1
            set chain {}
            set length 0
        }
    }
    if {[llength $chain]} {
        lappend chains [list $tree $chain]
    }
}

# Each chain starts at its end nearer the scan inputs. A synchronizer pair
# keeps its order when a chain turns round.
proc distance {inst x y} {
    lassign [centre $inst] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}
set oriented {}
foreach item $chains {
    lassign $item tree chain
    if {[distance [lindex $chain end] $corner_x $corner_y] < [distance [lindex $chain 0] $corner_x $corner_y]} {
        set reversed {}
        set index [expr {[llength $chain] - 1}]
        while {$index >= 0} {
            set inst [lindex $chain $index]
            if {$index > 0 && [dict exists $second_of [[lindex $chain [expr {$index - 1}]] getName]]} {
                lappend reversed [lindex $chain [expr {$index - 1}]] $inst
                incr index -2
            } else {
                lappend reversed $inst
                incr index -1
            }
        }
        set chain $reversed
    }
    lassign [centre [lindex $chain 0]] head_x
    lappend oriented [list $head_x $tree $chain]
}

# Scan ports in bit order from west to east, like the chain heads
set oriented [lsort -integer -index 0 $oriented]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster $port_buffer]
if {$buffer_master eq "NULL"} {
    error "scan_stitch: no master $port_buffer"
}

proc port_location {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    lassign [pin_centre $bterm] x y
    set core [$block getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]]
}

# Port buffer, placed at its pin for the legalizer. Repair would remove a
# buffer that was put in by hand, so it is kept dont_touch once wired.
proc port_buffer {block master name input output location} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "Synchronizer first stages, each stitched into its second stage: [llength $first_stages]"
foreach name [lsort $first_stages] {
    puts $report "  $name"
}
puts $report ""
puts $report [format "%-6s %-5s %6s  %-s" chain tree flops "head ... tail"]

set index 0
set longest 0
foreach item $oriented {
    lassign $item head_x tree chain

    # Scan input
    set scan_in [$block findNet "scan_in\[$index\]"]
    set head_net [odb::dbNet_create $block "scan_head_$index"]
    port_buffer $block $buffer_master "scan_in_buffer_$index" $scan_in $head_net \
        [port_location $block "scan_in\[$index\]"]
    set previous $head_net

    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Scan output, which the RTL tied low
    set scan_out [$block findNet "scan_out\[$index\]"]
    foreach iterm [$scan_out getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            set used 0
            foreach tie_iterm [$tie getITerms] {
                if {[$tie_iterm getNet] ne "NULL" && [[$tie_iterm getNet] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    port_buffer $block $buffer_master "scan_out_buffer_$index" $previous $scan_out \
        [port_location $block "scan_out\[$index\]"]

    set last [lindex $chain end]
    if {[$last getName] in $first_stages} {
        error "scan_stitch: chain $index ends on the synchronizer stage [$last getName]"
    }
    puts $report [format "%-6d %-5s %6d  %s ... %s" $index $tree [llength $chain] \
        [[lindex $chain 0] getName] [$last getName]]
    set longest [expr {max($longest, [llength $chain])}]
    incr index
}
close $report

if {$index != $chain_count || $longest > $chain_limit} {
    error "scan_stitch: $index chains, longest $longest flops"
}
dict for {tree chains} $chains_of {
    puts [format "Scan stitch: %-4s tree %5d flops in %2d chains" $tree [llength [dict get $members $tree]] $chains]
}
puts "Scan stitch: $index chains, longest $longest flops, [llength $first_stages] synchronizer pairs kept in order, $spare_flops spare flops left off"
