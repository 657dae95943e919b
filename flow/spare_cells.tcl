# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters, placed and fixed after global placement
# ----------------------------------------------------------------------------

# Architecture, spare cells and ECOs: one cluster of 38 cells at each centre
# of flow/spare_sites.tsv. Each cell goes to the free site nearest to its
# centre, taps, fixed cells, other spares and placement blockages aside, and
# stays FIXED; the detailed placer moves the other cells off it. Every gate
# input is tied to the cluster's TIELO, gate outputs stay open. The four
# flops of a cluster are scan flops with D, SE and SI tied and QN open, and
# CLK on the ungated root net of the clock tree whose registers lie around
# the cluster; the scan stitch, which runs next, leaves them off the chains.
# Gates, ties and tie nets are dont_touch; the flops are not, since a
# dont_touch flop stops the clock tree builder.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_sites [file join [file dirname [info script]] spare_sites.tsv]
set spare_vt    _ASAP7_75t_R

# Kind, master and count of one cluster, flops aside
set spare_mix {
    inv   INVx2   4
    buf   BUFx4f  2
    nand2 NAND2x1 3
    nor2  NOR2x1  3
    nand3 NAND3x1 1
    nor3  NOR3x1  1
    and2  AND2x2  2
    or2   OR2x2   2
    aoi21 AOI21x1 2
    oai21 OAI21x1 2
    aoi22 AOI22x1 2
    oai22 OAI22x1 1
    ao22  AO22x1  2
    xor2  XOR2x2  2
    xnor2 XNOR2x2 2
    maj   MAJx2   1
}
set spare_flop_master SDFHx1
set spare_flops       4
# Registers around a cluster that decide its flops' trees, and the share of
# them at which a second tree gets half the flops. A cluster whose registers
# lie farther off than spare_reach has no flops: in the clock strips along
# the north and south edges no register stands, and a spare flop there
# would be a lone sink some 40 to 80 um from the tree's other leaves.
set spare_neighbours  100
set spare_second_pct  25
set spare_reach       20.0

proc spare_error {message} {
    error "spare_cells: $message"
}

proc spare_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        spare_error "no master $name"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

if {![file exists $spare_sites]} {
    spare_error "no table $spare_sites"
}
set centres {}
set table [open $spare_sites]
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\d\d)\t([0-9.]+)\t([0-9.]+)$} $line -> index x y]} {
        close $table
        spare_error "unparsed line in $spare_sites: $line"
    }
    lappend centres [list $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $table
if {[llength $centres] == 0} {
    spare_error "$spare_sites lists no cluster"
}

# ----------------------------------------------------------------------------
# Clock trees of the registers
# ----------------------------------------------------------------------------

# As in the scan stitch: a register belongs to the tree whose mux output
# its clock pin reaches, back through clock gates, buffers and inverters.
set spare_roots [dict create \
    u_clocking.u_scan_mux.u_out core \
    u_clocking.u_io_mux.u_mux   io \
    u_clocking.u_reg_mux.u_mux  reg]

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc spare_tree {net roots} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [spare_driver $net]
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

# Root net of each tree: the net that the root mux drives
set root_net [dict create]
dict for {name tree} $spare_roots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        spare_error "no clock root $name"
    }
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq ""} {
        spare_error "the clock root $name drives no net"
    }
    dict set root_net $tree $net
}

set registers {}
set tree_of_net [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    set key [$clock_net getName]
    if {![dict exists $tree_of_net $key]} {
        dict set tree_of_net $key [spare_tree $clock_net $spare_roots]
    }
    set tree [dict get $tree_of_net $key]
    if {$tree eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $tree]
}
if {[llength $registers] == 0} {
    spare_error "no scan flop on a clock tree"
}

# Trees of each cluster's flops: the tree of most of the registers around
# it, and half the flops to a second tree that holds a quarter of them
proc tree_shares {registers x y count} {
    set near {}
    foreach register $registers {
        lassign $register rx ry tree
        lappend near [list [expr {hypot($rx - $x, $ry - $y)}] $tree]
    }
    set shares [dict create core 0 io 0 reg 0]
    set nearest [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]]
    foreach item $nearest {
        dict incr shares [lindex $item 1]
    }
    dict set shares reach [lindex $nearest end 0]
    return $shares
}

set flop_trees [dict create]
set share_of [dict create]
set reach_of [dict create]
foreach centre $centres {
    lassign $centre index x y
    set shares [tree_shares $registers $x $y $spare_neighbours]
    set reach [dict get $shares reach]
    dict unset shares reach
    dict set share_of $index $shares
    dict set reach_of $index $reach
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $shares]
    lassign $ranked first first_count second second_count
    if {$reach > $spare_reach * $dbu} {
        dict set flop_trees $index {}
    } elseif {$second_count * 100 >= $spare_second_pct * $spare_neighbours} {
        set half [expr {$spare_flops / 2}]
        dict set flop_trees $index [concat [lrepeat $half $first] [lrepeat [expr {$spare_flops - $half}] $second]]
    } else {
        dict set flop_trees $index [lrepeat $spare_flops $first]
    }
}
# Every tree gets at least one cluster's worth of flops: a tree short of
# that takes the other trees' flops of the clusters where its share is
# largest, the largest first.
foreach tree {core io reg} {
    set have 0
    dict for {index trees} $flop_trees {
        foreach flop_tree $trees {
            if {$flop_tree eq $tree} {
                incr have
            }
        }
    }
    set ranked {}
    dict for {index shares} $share_of {
        if {[dict get $shares $tree] > 0} {
            lappend ranked [list $index [dict get $shares $tree]]
        }
    }
    foreach item [lsort -integer -decreasing -index 1 $ranked] {
        if {$have >= $spare_flops} {
            break
        }
        set index [lindex $item 0]
        set trees {}
        foreach flop_tree [dict get $flop_trees $index] {
            if {$flop_tree ne $tree && $have < $spare_flops} {
                set flop_tree $tree
                incr have
            }
            lappend trees $flop_tree
        }
        dict set flop_trees $index [lsort $trees]
    }
    if {$have < $spare_flops} {
        spare_error "the $tree tree gets $have spare flops, fewer than $spare_flops"
    }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Occupied spans of each row: fixed cells and placement blockages
set ::spare_occupied [dict create]
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
proc occupy {x1 y1 x2 y2} {
    upvar #0 spare_occupied occupied
    upvar 1 row_list rows
    foreach row $rows {
        lassign $row ry rx1 rx2 ry2
        if {$ry < $y2 && $ry2 > $y1} {
            dict lappend occupied $ry [list $x1 $x2]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_span {spans x1 x2} {
    foreach span $spans {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Nearest free site to a centre for a cell of this width, over the rows
# within 8 um of it
proc nearest_site {rows x y width} {
    upvar #0 spare_occupied occupied
    set best ""
    foreach row $rows {
        lassign $row row_y row_x1 row_x2 row_y2 site orient
        set dy [expr {abs($row_y - $y)}]
        if {$dy > 8000} {
            continue
        }
        set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set start [expr {$row_x1 + $site * round(double($x - $width / 2 - $row_x1) / $site)}]
        foreach direction {1 -1} {
            for {set step 0} {$step < 2000} {incr step} {
                set x1 [expr {$start + $direction * $step * $site}]
                set x2 [expr {$x1 + $width}]
                set dx [expr {abs($x1 + $width / 2 - $x)}]
                if {$best ne "" && hypot($dx, $dy) >= [lindex $best 0]} {
                    break
                }
                if {$x1 < $row_x1 || $x2 > $row_x2} {
                    break
                }
                if {[free_span $spans $x1 $x2]} {
                    set best [list [expr {hypot($dx, $dy)}] $x1 $row_y $orient]
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        spare_error "no free site within 8 um of [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    lassign $best cost x1 row_y orient
    dict lappend occupied $row_y [list $x1 [expr {$x1 + $width}]]
    return [list $x1 $row_y $orient]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
    spare_error "no VDD or VSS net"
}

proc spare_place {block db inst x y} {
    upvar 1 row_list rows
    set master [$inst getMaster]
    lassign [nearest_site $rows $x $y [$master getWidth]] x1 row_y orient
    $inst setOrient $orient
    $inst setLocation $x1 $row_y
    $inst setPlacementStatus FIRM
}

proc spare_supplies {inst vdd vss} {
    foreach pin {VDD VSS} net [list $vdd $vss] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            spare_error "[$inst getName] has no pin $pin"
        }
        $iterm connect $net
    }
}

set created 0
set area 0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "Spare cell clusters (flow/spare_sites.tsv), flops' trees from the $spare_neighbours nearest registers"
puts $report [format "%-7s %9s %9s  %-20s %8s  %s" cluster x_um y_um "core/io/reg near" "reach_um" "flop trees"]
foreach centre $centres {
    lassign $centre index x y
    set prefix spare_$index
    set low  [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    if {$low eq "NULL" || $high eq "NULL"} {
        spare_error "tie nets of cluster $index exist already"
    }
    set cells {}
    # Flops first, the widest cells
    set counter [dict create]
    foreach tree [dict get $flop_trees $index] {
        set number [expr {[dict exists $counter $tree] ? [dict get $counter $tree] : 0}]
        dict set counter $tree [expr {$number + 1}]
        lappend cells [list ${prefix}_sdfh_${tree}_$number $spare_flop_master$spare_vt flop $tree]
    }
    foreach {kind master count} $spare_mix {
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [list ${prefix}_${kind}_$number $master$spare_vt gate ""]
        }
    }
    lappend cells [list ${prefix}_tielo TIELOx1$spare_vt tielo ""]
    lappend cells [list ${prefix}_tiehi TIEHIx1$spare_vt tiehi ""]
    foreach cell $cells {
        lassign $cell name master_name role tree
        set master [spare_master $db $master_name]
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            spare_error "$name exists already"
        }
        spare_place $block $db $inst $x $y
        spare_supplies $inst $vdd $vss
        switch $role {
            flop {
                foreach pin {D SE SI} {
                    [$inst findITerm $pin] connect $low
                }
                [$inst findITerm CLK] connect [dict get $root_net $tree]
            }
            gate {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $inst setDoNotTouch 1
            }
            tielo {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
            }
            tiehi {
                [$inst findITerm H] connect $high
                $inst setDoNotTouch 1
            }
        }
        incr created
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    set shares [dict get $share_of $index]
    set trees [dict get $flop_trees $index]
    puts $report [format "%-7s %9.3f %9.3f  %-20s %8.1f  %s" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        "[dict get $shares core]/[dict get $shares io]/[dict get $shares reg]" \
        [expr {[dict get $reach_of $index] / double($dbu)}] [expr {[llength $trees] ? $trees : "none"}]]
}
set tree_count [dict create core 0 io 0 reg 0]
dict for {index trees} $flop_trees {
    foreach tree $trees {
        dict incr tree_count $tree
    }
}
puts $report ""
puts $report "Spare cells: $created in [llength $centres] clusters, [format %.1f $area] um2; flops by tree: $tree_count"
close $report
puts "Spare cells: $created in [llength $centres] clusters, [format %.1f $area] um2, flops by tree: $tree_count"
