# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed DEF for the README
# ----------------------------------------------------------------------------

# DEF names the layout, the base's or an ECO variant's, PNG the picture and
# WIDTH its width in pixels. The viewer neither ends on a script error nor
# passes on an exit code, so every failure prints an ERROR line, ends the
# session and leaves no picture.
proc picture_fail {message} {
    puts "ERROR picture: $message"
    exit 1
}

foreach name {DEF PNG WIDTH FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        picture_fail "$name is not set"
    }
}
if {![file readable $::env(DEF)]} {
    picture_fail "cannot read $::env(DEF)"
}
file delete $::env(PNG)

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Macros, cells and the reserved M7 stripes
    gui::set_display_controls "Layers/*"              visible false
    gui::set_display_controls "Nets/*"                visible false
    gui::set_display_controls "Tracks/*"              visible false
    gui::set_display_controls "Instances/*"           visible true
    gui::set_display_controls "Misc/Instances/Names"  visible false
    gui::set_display_controls "Layers/M7"             visible true

    # Cells coloured by unit. The two rows of banks share four colours, and
    # the units of the middle band take the other four.
    set groups {u_ingress 4 u_hash 5 u_dispatch 5 u_scanner 5 u_export 6 u_egress 6 u_regs 7 u_clocking 7}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
            gui::highlight_inst $name [expr {$bank % 4}]
        } elseif {[regexp {^\\?(u_[a-z]+)} $name -> unit] && [dict exists $groups $unit]} {
            gui::highlight_inst $name [dict get $groups $unit]
        }
    }

    # Spare cells in two colours that no unit has. A spare is in use once an
    # ECO has connected it: a flop whose D has left its cluster's tie nets, a
    # gate with an input off them or a load on its output (architecture, spare
    # cells and ECOs).
    set free_color "#ff8c00"
    set used_color "#ffffff"
    set free_boxes [dict create]
    set used {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d\d)_(\w+)$} $name -> cluster kind]} {
            continue
        }
        set ties [list spare_${cluster}_lo spare_${cluster}_hi]
        set in_use 0
        if {[string match sdfh_* $kind]} {
            set data [[$inst findITerm D] getNet]
            set in_use [expr {$data eq "NULL" || [$data getName] ni $ties}]
        } elseif {$kind ni {tielo tiehi}} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
                    set in_use 1
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" \
                        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set in_use 1
                }
            }
        }
        if {$in_use} {
            lappend used $name
            continue
        }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $free_boxes $cluster]} {
            lassign [dict get $free_boxes $cluster] x1 y1 x2 y2
            set edges [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
        dict set free_boxes $cluster $edges
    }

    # The eight highlight colours are the units', and a single cell is too
    # small to see in the whole die, so a label in a colour of its own marks
    # each cluster's free spares and, drawn last, each spare in use.
    dict for {cluster edges} $free_boxes {
        lassign $edges x1 y1 x2 y2
        add_label -position [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
            -anchor center -color $free_color -size 7 "\u25cf"
    }
    foreach name $used {
        set box [[$block findInst $name] getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color $used_color -size 8 "\u25a0"
    }
    gui::set_display_controls "Misc/Labels" visible true
    puts "Picture: free spares in [dict size $free_boxes] clusters ($free_color),\
        [llength $used] spares in use ($used_color)[expr {[llength $used] ? ": [join $used { }]" : ""}]"

    # The whole die, since offscreen there is no view to take the area from
    set die [$block getDieArea]
    save_image -width $::env(WIDTH) -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(PNG)
} message]} {
    file delete $::env(PNG)
    picture_fail $message
}
exit
