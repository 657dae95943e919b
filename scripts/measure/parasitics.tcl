# ----------------------------------------------------------------------------
# parasitics.tcl  SPEF of the measured layout
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/measure/parasitics.tcl, with MEASURE_DEF
# and MEASURE_SPEF_DIR. A routed layout is extracted with the platform's
# rules. One that is not yet routed gets a global route here, and its
# parasitics are estimated from that route with the platform's layer values.

source [file join [file dirname [info script]] load.tcl]

set spef_dir [measure_env MEASURE_SPEF_DIR]
file mkdir $spef_dir
foreach name {ftu.spef source.txt} {
    file delete -force $spef_dir/$name
}

# Signal nets with wiring
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$signal_nets == 0} {
    measure_abort "$measure_def has no signal nets"
}

if {$routed_nets > 0 && $routed_nets < $signal_nets} {
    measure_abort "$measure_def is partly routed ($routed_nets of $signal_nets nets)"
}

# Routed layout
if {$routed_nets == $signal_nets} {
    set rules $platform/rcx_patterns.rules
    if {![file readable $rules]} {
        measure_abort "cannot read $rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef_dir/ftu.spef
    set source "extracted with rcx_patterns.rules from $measure_def"
}

# Placed layout, routed here with the flow's layers. The design is
# congested, and unbounded congestion iterations took over twenty minutes.
if {$routed_nets == 0} {
    set config_file $project_dir/flow/config.mk
    if {![file readable $config_file]} {
        measure_abort "cannot read $config_file"
    }
    set channel [open $config_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^export\s+(\w+_ROUTING_LAYER)\s*[?:]?=\s*(\S+)} $line -> name value]} {
            set setting($name) $value
        }
    }
    close $channel
    foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {![info exists setting($name)]} {
            measure_abort "flow/config.mk sets no $name"
        }
    }

    source $platform/setRC.tcl
    set_global_routing_layer_adjustment $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER) 0.25
    set_routing_layers -clock  $setting(MIN_CLK_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
    set_routing_layers -signal $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
    global_route -allow_congestion -congestion_iterations 10

    estimate_parasitics -global_routing -spef_file $spef_dir/ftu.spef
    set source "estimated from a global route (platform layer RC) of $measure_def"
}

# estimate_parasitics may add the corner's name to the file
if {![file exists $spef_dir/ftu.spef]} {
    set written [glob -nocomplain $spef_dir/ftu*.spef]
    if {[llength $written] == 0} {
        measure_abort "no SPEF written in $spef_dir"
    }
    file rename [lindex [lsort $written] 0] $spef_dir/ftu.spef
}

set channel [open $spef_dir/source.txt w]
puts $channel $source
close $channel
puts "Parasitics: $source"
exit 0
