# ----------------------------------------------------------------------------
# port_slacks.tcl  Worst setup and hold slack through each port
# ----------------------------------------------------------------------------

# Paths that end where nothing checks them, at a pin that no setup, hold,
# recovery or removal arc of its cell checks and at no output port, take no
# part: a constant stops them in the flat block, and an abstract pin without
# arcs in the wrapper. Neither side can hold the other's such ends, and no
# clock at the top captures them. Inputs that reach one are timed path by
# path, the others by the slack at their vertex. A clock gate's enable and
# test enable are checked ends like a register's data pin: its cell checks
# them against its clock pin, and the abstract holds those checks.
proc port_checked {pin} {
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] in {setup hold recovery removal}} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

proc port_slacks {file {unread {}}} {
    set check_pins [dict create]
    foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
        dict set check_pins [get_full_name $pin] 1
    }
    set dead_ends [dict create]
    foreach side {max min} {
        foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side \
                         -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [[$end vertex] pin]
            set name [get_full_name $pin]
            if {[dict exists $check_pins $name] || [port_checked $pin]} {
                continue
            }
            if {[$pin is_top_level_port] && [get_property [get_ports $name] direction] eq "output"} {
                continue
            }
            dict set dead_ends $name $pin
        }
    }
    set reaching [dict create]
    if {[dict size $dead_ends]} {
        foreach pin [get_fanin -to [dict values $dead_ends] -startpoints_only -flat] {
            if {[$pin is_top_level_port]} {
                dict set reaching [get_full_name $pin] 1
            }
        }
    }

    set channel [open $file w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set name [get_full_name $port]
        if {$name in $unread} {
            set slacks {INF INF}
        } elseif {[dict exists $reaching $name]} {
            set slacks {}
            foreach side {max min} {
                set worst INF
                foreach end [find_timing_paths -from $port -path_delay $side \
                                 -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {[dict exists $dead_ends [get_full_name [[$end vertex] pin]]]} {
                        continue
                    }
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "INF" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend slacks $worst
            }
        } else {
            set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
        }
        puts $channel [join [concat $name $direction $slacks] \t]
    }
    close $channel
    return [dict size $dead_ends]
}
