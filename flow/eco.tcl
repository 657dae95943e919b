# ----------------------------------------------------------------------------
# eco.tcl  Metal-only change on the spare cells of the routed block
# ----------------------------------------------------------------------------

# ECO_BASE names the routed database, ECO_CHANGES the change list (format in
# eco/README.rst), ECO_DIR the variant's folder and ECO_THREADS the router's
# threads. Every check of the change list runs before the first edit.
foreach name {ECO_BASE ECO_CHANGES ECO_DIR ECO_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set base_file   $::env(ECO_BASE)
set change_file $::env(ECO_CHANGES)
set eco_dir     $::env(ECO_DIR)
foreach file [list $base_file $change_file] {
    if {![file readable $file]} {
        error "eco: cannot read $file"
    }
}
file mkdir $eco_dir
source [file join [file dirname [info script]] .. tools pnr_procs.tcl]
source [file join [file dirname [info script]] .. tools eco_procs.tcl]

set start [clock milliseconds]
proc eco_time {step} {
    puts [format "ECO-TIME %-24s %8.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

read_db $base_file
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
eco_time read_db

# Names as the netlist writes them, or with the brackets escaped as in DEF
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------

set spare_masters [dict create \
    inv   INVx2   buf   BUFx4f  nand2 NAND2x1 nor2  NOR2x1  nand3 NAND3x1 nor3  NOR3x1 \
    and2  AND2x2  or2   OR2x2   aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 \
    ao22  AO22x1  xor2  XOR2x2  xnor2 XNOR2x2 maj   MAJx2 \
    sdfh_core SDFHx1 sdfh_io SDFHx1 sdfh_reg SDFHx1]
set flop_kinds {sdfh_core sdfh_io sdfh_reg}

# A gate is free while every input is on its cluster's tie nets and its
# output is unconnected, a flop while its D is on a tie net.
set free_spares [dict create]
set all_spares  [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d\d)_(\w+)_\d+$} [$inst getName] -> cluster kind]} {
        continue
    }
    if {![dict exists $spare_masters $kind]} {
        continue
    }
    # A spare of another master, resized in the base, is not taken.
    set expected [dict get $spare_masters $kind]_ASAP7_75t_R
    if {[[$inst getMaster] getName] ne $expected} {
        puts "ECO-WARNING [$inst getName] is a [[$inst getMaster] getName], not the $expected of its kind, and is not used"
        continue
    }
    dict lappend all_spares $kind $inst
    set ties [list spare_${cluster}_lo spare_${cluster}_hi]
    set free 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set on_tie [expr {$net ne "NULL" && [$net getName] in $ties}]
        if {$kind in $flop_kinds} {
            if {[$mterm getName] eq "D" && !$on_tie} {
                set free 0
            }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                set free 0
            }
        } elseif {!$on_tie} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares $kind $inst
    }
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set faults {}
proc fault {line message} {
    lappend ::faults "$::change_file:$line: $message"
}

proc stop_on_faults {what} {
    if {[llength $::faults] == 0} {
        return
    }
    foreach message $::faults {
        puts "ECO-ERROR $message"
    }
    error "eco: $what, nothing edited (faults: [llength $::faults], each on an ECO-ERROR line): [lindex $::faults 0]"
}

set cells {}
set moves {}
set channel [open $change_file]
set number 0
while {[gets $channel text] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0] {
        cell {
            lassign $words - name kind
            if {[llength $words] < 4 || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
                fault $number "expected 'cell NAME FUNCTION PIN=NET ...'"
                continue
            }
            set pins {}
            set cluster ""
            foreach word [lrange $words 3 end] {
                if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} {
                    fault $number "'$word' is not PIN=NET"
                    continue
                }
                if {$pin eq "cluster"} {
                    if {![regexp {^\d\d$} $net]} {
                        fault $number "cluster=$net is not a two-digit cluster number"
                    }
                    set cluster $net
                    continue
                }
                if {[dict exists $pins $pin]} {
                    fault $number "pin $pin is named twice"
                }
                dict set pins $pin $net
            }
            if {[dict exists $cells $name]} {
                fault $number "cell $name is named twice"
            }
            dict set cells $name [dict create kind $kind pins $pins line $number cluster $cluster]
        }
        move {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin]} {
                fault $number "expected 'move INSTANCE/PIN NET'"
                continue
            }
            lappend moves [dict create inst $inst_name pin $pin net [lindex $words 2] line $number]
        }
        default {
            fault $number "unknown line '[string trim $text]'"
        }
    }
}
close $channel
if {[dict size $cells] == 0 && [llength $moves] == 0} {
    fault $number "the change list holds no change"
}
stop_on_faults "the change list cannot be read"

# Kinds and counts against the free spares
set asked [dict create]
dict for {name cell} $cells {
    set kind [dict get $cell kind]
    if {![dict exists $spare_masters $kind]} {
        fault [dict get $cell line] "no spare kind '$kind' (kinds: [dict keys $spare_masters])"
        continue
    }
    dict incr asked $kind
}
dict for {kind count} $asked {
    set free  [expr {[dict exists $free_spares $kind] ? [llength [dict get $free_spares $kind]] : 0}]
    set total [expr {[dict exists $all_spares $kind] ? [llength [dict get $all_spares $kind]] : 0}]
    if {$count > $free} {
        lappend faults "$change_file: $count spare $kind cells ([dict get $spare_masters $kind]_ASAP7_75t_R)\
            asked, $free available (the base holds $total, $free of them free)"
    }
}
stop_on_faults "too few free spares"

# ----------------------------------------------------------------------------
# Pins and nets of the change
# ----------------------------------------------------------------------------

# A net is named as a net of the base, as INSTANCE/PIN for the net on that
# pin in the base, as 0 or 1 for the tie nets of the spare's own cluster, or
# by a new name, which the change creates.
proc resolve_net {token line} {
    if {$token in {0 1}} {
        return $token
    }
    if {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin]} {
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            fault $line "no instance $inst_name"
            return ""
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fault $line "$token is no connected pin"
            return ""
        }
        return [[$iterm getNet] getName]
    }
    set net [find_net $token]
    return [expr {$net eq "NULL" ? $token : [$net getName]}]
}

# Uses of each net: drivers and loads that the change adds
set drivers [dict create]
set loads   [dict create]
set aliases [dict create]
dict for {name cell} $cells {
    set line   [dict get $cell line]
    set kind   [dict get $cell kind]
    set master [$db findMaster [dict get $spare_masters $kind]_ASAP7_75t_R]
    set resolved {}
    if {$kind in $flop_kinds} {
        dict for {pin token} [dict get $cell pins] {
            if {$pin ni {D QN SI SE}} {
                fault $line "a spare flop takes D, QN, SI and SE only ($pin is on its clock net)"
                continue
            }
            set net [resolve_net $token $line]
            if {$net eq ""} {
                continue
            }
            if {$net in {0 1}} {
                fault $line "$pin of a flop cannot go to a tie net"
                continue
            }
            if {$pin eq "QN"} {
                if {[find_net $net] ne "NULL"} {
                    fault $line "QN=$token must be a new name for the flop's output net"
                    continue
                }
                dict lappend drivers $net "$name/QN"
                dict set aliases $net $name
            } else {
                dict lappend loads $net "$name/D"
            }
            dict set resolved $pin $net
        }
        if {![dict exists $resolved D]} {
            fault $line "a spare flop needs D=NET"
        }
    } else {
        set signal_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set signal_pins [$mterm getName] [$mterm getIoType]
            }
        }
        dict for {pin token} [dict get $cell pins] {
            if {![dict exists $signal_pins $pin]} {
                fault $line "a $kind has no pin $pin (pins: [dict keys $signal_pins])"
                continue
            }
            set net [resolve_net $token $line]
            if {$net eq ""} {
                continue
            }
            if {[dict get $signal_pins $pin] eq "OUTPUT"} {
                if {$net in {0 1}} {
                    fault $line "output $pin cannot go to a tie net"
                    continue
                }
                dict lappend drivers $net "$name/$pin"
            } elseif {$net ni {0 1}} {
                dict lappend loads $net "$name/$pin"
            }
            dict set resolved $pin $net
        }
        foreach pin [dict keys $signal_pins] {
            if {![dict exists [dict get $cell pins] $pin]} {
                fault $line "pin $pin of the $kind is not named"
            }
        }
    }
    dict set cells $name nets $resolved
}

# Pin moves, each a load pin of a placed cell of the base
set moved_pins [dict create]
set losses     [dict create]
foreach move $moves {
    set line [dict get $move line]
    set inst [find_inst [dict get $move inst]]
    set pin  [dict get $move pin]
    if {$inst eq "NULL"} {
        fault $line "no instance [dict get $move inst]"
        continue
    }
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        fault $line "[$inst getName] is a spare or dont_touch cell, whose pins the change cannot move"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        fault $line "[$inst getName]/$pin is no connected input pin"
        continue
    }
    set net [resolve_net [dict get $move net] $line]
    if {$net eq ""} {
        continue
    }
    if {$net in {0 1}} {
        fault $line "a moved pin cannot go to a tie net"
        continue
    }
    if {$net eq [[$iterm getNet] getName]} {
        fault $line "[$inst getName]/$pin is on $net already"
        continue
    }
    if {[dict exists $moved_pins $iterm]} {
        fault $line "[$inst getName]/$pin is moved twice"
        continue
    }
    dict set moved_pins $iterm $net
    dict lappend loads $net "[$inst getName]/$pin"
    dict lappend losses [[$iterm getNet] getName] $iterm
}

# New nets get one driver and a load, nets of the base no second driver,
# and none is left without a load.
foreach net [lsort -unique [concat [dict keys $drivers] [dict keys $loads] [dict keys $losses]]] {
    set base_net [find_net $net]
    set driven [expr {[dict exists $drivers $net] ? [llength [dict get $drivers $net]] : 0}]
    set gained [expr {[dict exists $loads $net] ? [llength [dict get $loads $net]] : 0}]
    set lost   [expr {[dict exists $losses $net] ? [llength [dict get $losses $net]] : 0}]
    if {$base_net eq "NULL"} {
        if {$driven != 1} {
            lappend faults "$change_file: new net $net has $driven drivers"
        }
        if {$gained == 0} {
            lappend faults "$change_file: new net $net has no load"
        }
        continue
    }
    if {[$base_net getSigType] in {POWER GROUND} || [$base_net isDoNotTouch]} {
        lappend faults "$change_file: net $net is a supply or dont_touch net"
        continue
    }
    if {$driven > 0} {
        lappend faults "$change_file: net $net of the base has a driver already ([dict get $drivers $net])"
    }
    set kept 0
    foreach iterm [$base_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr kept
        }
    }
    foreach bterm [$base_net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr kept
        }
    }
    if {$kept - $lost + $gained == 0} {
        lappend faults "$change_file: net $net is left without a load"
    }
}
stop_on_faults "the change list does not hold together"
eco_time checks

# ----------------------------------------------------------------------------
# Mapping onto the nearest free spares
# ----------------------------------------------------------------------------

# Each cell goes to the free spare of its kind nearest (Manhattan) to the
# centroid of the pins that its nets will have, the spares mapped before it
# included. A cell whose nets have no such pin yet waits for its neighbours.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_points {net own} {
    set points {}
    set base_net [find_net $net]
    if {$base_net ne "NULL"} {
        foreach iterm [$base_net getITerms] {
            if {![dict exists $::moved_pins $iterm]} {
                lappend points [lrange [$iterm getAvgXY] 1 2]
            }
        }
        foreach bterm [$base_net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    dict for {iterm target} $::moved_pins {
        if {$target eq $net} {
            lappend points [lrange [$iterm getAvgXY] 1 2]
        }
    }
    dict for {name cell} $::cells {
        if {$name ne $own && [dict exists $::mapping $name] && $net in [dict values [dict get $cell nets]]} {
            lappend points [inst_centre [dict get $::mapping $name]]
        }
    }
    if {[dict exists $::aliases $net]} {
        set flop [dict get $::aliases $net]
        if {[dict exists $::mapping $flop] && $flop ne $own} {
            set qn_net [[[dict get $::mapping $flop] findITerm QN] getNet]
            if {$qn_net ne "NULL"} {
                foreach iterm [$qn_net getITerms] {
                    lappend points [lrange [$iterm getAvgXY] 1 2]
                }
            }
        }
    }
    return $points
}

set mapping [dict create]
set waiting [dict keys $cells]
while {[llength $waiting] > 0} {
    set still {}
    foreach name $waiting {
        set cell [dict get $cells $name]
        set points {}
        foreach net [lsort -unique [dict values [dict get $cell nets]]] {
            if {$net ni {0 1}} {
                lappend points {*}[net_points $net $name]
            }
        }
        if {[llength $points] == 0} {
            lappend still $name
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set centre_x [expr {$sum_x / [llength $points]}]
        set centre_y [expr {$sum_y / [llength $points]}]
        set kind [dict get $cell kind]
        set cluster [dict get $cell cluster]
        set best ""
        set best_distance 0
        foreach spare [dict get $free_spares $kind] {
            if {$cluster ne "" && ![string match spare_${cluster}_* [$spare getName]]} {
                continue
            }
            lassign [inst_centre $spare] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no free spare $kind in cluster $cluster for cell $name, nothing edited"
        }
        dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
        dict set mapping $name $best
        dict set cells $name distance [expr {$best_distance / $dbu}]
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco: cells [join $still {, }] connect no placed pin, nothing edited"
    }
    set waiting $still
}
eco_time mapping

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Places and wires of the base, to hold the result to them
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set base_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        dict set base_wires [$net getName] [list [$wire getLength] [wire_segments $wire] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# dont_touch is lifted for each connection and set back after it.
set touched [dict create]
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $inst_kept
    dict set ::touched [$net getName] $net
}

proc change_net {name} {
    if {[dict exists $::aliases $name]} {
        # A spare flop's QN is open in the base: its net is made here, once
        set iterm [[dict get $::mapping [dict get $::aliases $name]] findITerm QN]
        if {[$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
            $net setSigType SIGNAL
            dict set ::created $name 1
            reconnect $iterm $net
        }
        return [$iterm getNet]
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        dict set ::created $name 1
    }
    return $net
}
set created [dict create]

global_route -start_incremental

dict for {name cell} $cells {
    set spare [dict get $mapping $name]
    regexp {^spare_(\d\d)_} [$spare getName] -> cluster
    dict for {pin net} [dict get $cell nets] {
        if {$pin eq "QN"} {
            change_net $net
            continue
        }
        set iterm [$spare findITerm $pin]
        switch -- $net {
            0       { set target [$block findNet spare_${cluster}_lo] }
            1       { set target [$block findNet spare_${cluster}_hi] }
            default { set target [change_net $net] }
        }
        if {$target eq "NULL"} {
            error "eco: the tie net of cluster $cluster is missing"
        }
        if {[$iterm getNet] ne $target} {
            reconnect $iterm $target
        }
    }
}
dict for {iterm net} $moved_pins {
    reconnect $iterm [change_net $net]
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_time edits

global_route -end_incremental
eco_time global_route

# Detailed routing of the touched nets, with metal alone: the change adds
# no cell, antenna diodes and repeaters included.
set_thread_count $::env(ECO_THREADS)
set route_drc $eco_dir/route_drc.rpt
file delete $route_drc
metal_only_route $route_drc
eco_time detailed_route

# ----------------------------------------------------------------------------
# Checks of the result
# ----------------------------------------------------------------------------

proc count_markers {file} {
    if {![file exists $file]} {
        error "eco: the router wrote no report $file"
    }
    set markers 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

set route_markers [count_markers $route_drc]
set check_drc $eco_dir/check_drc.rpt
file delete $check_drc
router_markers_report $check_drc
set check_markers [count_markers $check_drc]
set wiring [wiring_faults]
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
eco_time checks_after_route

set unrouted {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

set changed_insts {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} {
        lappend changed_insts $name
    }
}
set removed_insts 0
dict for {name place} $base_places {
    if {![dict exists $present $name]} {
        incr removed_insts
    }
}

set moved_wires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        continue
    }
    set wire [$net getWire]
    set now {}
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        set now [list [$wire getLength] [wire_segments $wire] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set was [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : {}}]
    if {$now ne $was} {
        lappend moved_wires $name
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $eco_dir/eco.rpt w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "ECO [file tail $change_file] on $base_file"
say ""
say "Mapping (distance from the centroid of the cell's net pins, Manhattan)"
say [format "  %-20s %-9s %-22s %9s %9s %11s" "change cell" kind "spare instance" "x um" "y um" "distance um"]
dict for {name cell} $cells {
    set spare [dict get $mapping $name]
    lassign [$spare getLocation] x y
    say [format "  %-20s %-9s %-22s %9.3f %9.3f %11.3f" $name [dict get $cell kind] [$spare getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $cell distance]]
}
dict for {name flop} $aliases {
    set spare [dict get $mapping $flop]
    say "  $name is the QN net [[[$spare findITerm QN] getNet] getName] of [$spare getName]"
}
say ""
say "Pin moves"
foreach move $moves {
    say "  [dict get $move inst]/[dict get $move pin] -> [dict get $move net]"
}
if {[llength $moves] == 0} {
    say "  none"
}
say ""
say "Nets rerouted: [dict size $touched] touched by the change"
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu)}]
    if {[dict exists $created $name]} {
        set origin "new"
    } elseif {$pins < 2} {
        set origin "wire removed, $pins pin left"
    } elseif {![dict exists $base_wires $name]} {
        set origin "routed, no wire in the base"
    } else {
        set origin "rerouted"
    }
    say [format "  %-40s %4d pins %10.3f um  %s" $name $pins $length $origin]
}
say "Other nets whose wire the router moved (by length, segment count and extent): [llength $moved_wires]"
foreach name [lrange [lsort $moved_wires] 0 49] {
    say "  $name"
}
if {[llength $moved_wires] > 50} {
    say "  ... and [expr {[llength $moved_wires] - 50}] more"
}
say ""
say "Cells placed, moved, resized or added: [llength $changed_insts], removed: $removed_insts"
say "Router violations left: $route_markers after routing, $check_markers on a fresh check"
say "Wiring faults: $wiring"
say "Antenna violations: $antennas"
say "Touched nets without wire: [llength $unrouted] [join $unrouted { }]"
set failed [expr {$route_markers + $check_markers + $wiring + $antennas + [llength $unrouted] \
    + [llength $changed_insts] + $removed_insts}]
say "ECO [expr {$failed ? "FAIL" : "PASS"}]"
close $report

if {$failed} {
    write_db $eco_dir/ftu_failed.odb
    error "eco: the changed layout fails its checks (see $eco_dir/eco.rpt), written to $eco_dir/ftu_failed.odb"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# The netlist leaves out the physical-only cells, as the base's does.
set physical_only {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}

write_db      $eco_dir/ftu.odb
write_def     $eco_dir/ftu.def
write_verilog -remove_cells $physical_only $eco_dir/ftu.v
eco_time writes
