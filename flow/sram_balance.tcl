# ----------------------------------------------------------------------------
# sram_balance.tcl  SRAM clock lead set on the routed wires
# ----------------------------------------------------------------------------

# Sourced after detailed routing, ahead of the routed timing repair. The SRAM
# clock sub-tree (cts_post.tcl) is built on placement estimates, which put
# the SRAM clocks about 20 ps earlier than the routed wires do. Here the
# wires are extracted and the cells at the sub-tree's root, which every SRAM
# clock passes, take the Vt flavours that bring the mean lead nearest
# SRAM_CLOCK_LEAD at SS. A flavour has the same footprint and pins, so no
# wire moves, and nothing outside the sub-tree changes. The cells are built
# SLVT, so the balance can delay the SRAM clocks and not advance them.
set block [ord::get_db_block]
set db    [ord::get_db]
set target $::env(SRAM_CLOCK_LEAD)

extract_parasitics -ext_model_file $::env(RCX_RULES)

proc balance_sta_name {odb_name} {
    return [string map {\\ {}} $odb_name]
}

# Mean arrival at each engine's registers, and the SRAMs' leads before them
set ::balance_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
            error "sram_balance: [$inst getName] belongs to no bank"
        }
        lappend ::balance_srams [list [balance_sta_name [$inst getName]] $bank]
    }
}
if {[llength $::balance_srams] == 0} {
    error "sram_balance: no SRAM"
}
foreach bank [lsort -unique [lmap item $::balance_srams {lindex $item 1}]] {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet "g_bank\[$bank\].u_engine.*/CLK"] {
        if {[get_property $pin is_register_clock]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        error "sram_balance: engine $bank has no registers"
    }
    set ::balance_engine($bank) [expr {$sum / $count}]
}

proc balance_leads {} {
    set leads {}
    foreach item $::balance_srams {
        lassign $item name bank
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "sram_balance: no arrival at $name/clk"
        }
        lappend leads [expr {$::balance_engine($bank) - $arrival}]
    }
    return $leads
}

proc balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The cells at the sub-tree's root, each group taking one flavour: the
# trunk, the repeater, the centre buffer, and the two hubs together, so that
# both halves move alike
set groups {}
foreach names {sram_clock_trunk sram_clock_repeater sram_clock_centre {sram_clock_hub_west sram_clock_hub_east}} {
    set group {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "sram_balance: no $name"
        }
        lappend group $inst
    }
    lappend groups $group
}
set trimmed {}
foreach group $groups {
    set masters {}
    foreach inst $group {
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> family flavour]} {
            error "sram_balance: [$inst getName] is [[$inst getMaster] getName], not a cell with a Vt flavour"
        }
        foreach trial {L R SL} {
            if {[$db findMaster $family$trial] eq "NULL"} {
                error "sram_balance: no master $family$trial"
            }
        }
        lappend masters [$inst getMaster]
        set own([$inst getName]) [[$inst getMaster] getName]
        set flavours([$inst getName]) [list ${family}L ${family}R ${family}SL]
        lappend trimmed $inst
    }
    if {[llength [lsort -unique [lmap master $masters {$master getName}]]] != 1} {
        error "sram_balance: the cells of group [lmap inst $group {$inst getName}] differ"
    }
}
if {[llength $groups] > 7} {
    error "sram_balance: [llength $groups] groups to trim, more than the 3^7 sets timed here"
}

proc balance_set {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
        error "sram_balance: [$inst getName] cannot take $master_name"
    }
    $inst setDoNotTouch 1
}

# Every set of flavours is timed. Of two sets within 0.2 ps of the target,
# the one with fewer changes is kept.
set before [balance_mean [balance_leads]]
set count [llength $groups]
set sets [expr {int(pow(3, $count))}]
set best ""
for {set code 0} {$code < $sets} {incr code} {
    set masters {}
    set changes 0
    set rest $code
    foreach group $groups {
        set choice [expr {$rest % 3}]
        set rest [expr {$rest / 3}]
        foreach inst $group {
            set master [lindex $flavours([$inst getName]) $choice]
            lappend masters $master
            if {$master ne $own([$inst getName])} {
                incr changes
            }
            if {[[$inst getMaster] getName] ne $master} {
                balance_set $inst $master
            }
        }
    }
    set lead [balance_mean [balance_leads]]
    set miss [expr {abs($lead - $target)}]
    if {$best eq "" || $miss < [lindex $best 0] - 0.2 \
            || ($miss < [lindex $best 0] + 0.2 && $changes < [lindex $best 1])} {
        set best [list $miss $changes $masters $lead]
    }
}

lassign $best miss changes masters lead
foreach inst $trimmed master $masters {
    if {[[$inst getMaster] getName] ne $master} {
        balance_set $inst $master
    }
    if {$master ne $own([$inst getName])} {
        puts "SRAM balance: [$inst getName] to $master"
    }
}
set leads [balance_leads]
puts [format "SRAM balance: %d groups trimmed, %d cells changed, mean lead %.1f ps before, %.1f ps after (%.1f to %.1f) for %.1f ps at SS" \
    $count $changes $before [balance_mean $leads] [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads] $target]
