# ----------------------------------------------------------------------------
# sdf_write.tcl  Netlist and SDF of a layout stage at one corner
# ----------------------------------------------------------------------------

# openroad -exit -no_init sim/sdf_write.tcl, with GATESIM_DEF (layout),
# GATESIM_CORNER (ss or ff), GATESIM_OUT (folder) and optionally GATESIM_SPEF.
# Without SPEF a routed layout is extracted, and the wires of a placed one
# are estimated from placement.

foreach name {GATESIM_DEF GATESIM_CORNER GATESIM_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR sdf_write: $name is not set"
        exit 1
    }
}
set layout  $::env(GATESIM_DEF)
set corner  $::env(GATESIM_CORNER)
set out_dir $::env(GATESIM_OUT)
set spef    [expr {[info exists ::env(GATESIM_SPEF)] ? $::env(GATESIM_SPEF) : ""}]

if {![file exists $layout]} {
    puts "ERROR sdf_write: no layout $layout"
    exit 1
}
if {$spef ne "" && ![file exists $spef]} {
    puts "ERROR sdf_write: no parasitics $spef"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set nldm $platform/lib/NLDM

switch -- $corner {
    ss      { set library_corner SS }
    ff      { set library_corner FF }
    default { puts "ERROR sdf_write: corner $corner is neither ss nor ff"; exit 1 }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

read_def $layout

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Ports are driven as the port constraints drive them. No mode is loaded, so
# both legs of every clock mux carry their slews.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$spef ne ""} {
    read_spef $spef
    set wires "parasitics from [file tail $spef]"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # The extraction stays in the database until it is read back, and the
    # SDF otherwise carries no wire delay at all.
    file mkdir $out_dir
    write_spef $out_dir/ftu_$corner.spef
    read_spef $out_dir/ftu_$corner.spef
    set wires "parasitics extracted from the routed wires"
} else {
    source [file dirname [info script]]/../flow/layer_rc.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement, not routed"
}

# ----------------------------------------------------------------------------
# Netlist and delays
# ----------------------------------------------------------------------------

file mkdir $out_dir
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $out_dir/ftu.v
write_sdf -digits 5 -no_timestamp $out_dir/ftu_$corner.partial.sdf

# Clock port wires
# The timer puts part of the driving cell's delay on the wire from each port
# to its loads, and the driving cell rises and falls unequally (0.33 ps at
# SS from pll_a to its buffer), while the testbench drives the pins with
# clean edges. Each clock port's wire delay is therefore written as the mean
# of its rise and fall, else the simulation shortens every high phase by
# the driver's asymmetry. The loads keep the driving cell's slews.
set clock_ports {pll_a pll_b scan_clk clk_io clk_reg}
set triple {\(([-0-9.]*)::([-0-9.]*)\)}
set input  [open $out_dir/ftu_$corner.partial.sdf]
set output [open $out_dir/ftu_$corner.sdf w]
set evened 0
while {[gets $input line] >= 0} {
    if {[regexp "^(\\s*\\(INTERCONNECT (\\S+) \\S+ )$triple $triple\\)\$" $line -> head port \
            rise_min rise_max fall_min fall_max] && $port in $clock_ports} {
        set low  [format %.5f [expr {($rise_min + $fall_min) / 2.0}]]
        set high [format %.5f [expr {($rise_max + $fall_max) / 2.0}]]
        set line "${head}(${low}::${high}) (${low}::${high}))"
        incr evened
    }
    puts $output $line
    if {$line eq " )"} {
        break
    }
}
fcopy $input $output
close $input
close $output
file delete $out_dir/ftu_$corner.partial.sdf
if {$evened < [llength $clock_ports]} {
    puts "ERROR sdf_write: $evened clock port wires found, expected at least [llength $clock_ports]"
    exit 1
}

set label [open $out_dir/ftu_$corner.label w]
puts $label "[file tail $layout] at $library_corner, $wires"
close $label
puts "sdf_write: [file tail $layout] at $library_corner, $wires"
