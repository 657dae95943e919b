# ----------------------------------------------------------------------------
# probes.tcl  Clock probe pins and their arrivals from the SDF
# ----------------------------------------------------------------------------

# sta -exit -no_init sim/probes.tcl, with GATESIM_NETLIST, GATESIM_SDF,
# GATESIM_CORNER and GATESIM_PROBES (the include file to write). The timer
# reads the same delays as the simulator, so the arrivals it gives are what
# the simulation must show at each probe.

foreach name {GATESIM_NETLIST GATESIM_SDF GATESIM_CORNER GATESIM_PROBES FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR probes: $name is not set"
        exit 1
    }
}
foreach name {GATESIM_NETLIST GATESIM_SDF} {
    if {![file exists $::env($name)]} {
        puts "ERROR probes: no file $::env($name)"
        exit 1
    }
}

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch -- $::env(GATESIM_CORNER) {
    ss      { set library_corner SS }
    ff      { set library_corner FF }
    default { puts "ERROR probes: corner $::env(GATESIM_CORNER) is neither ss nor ff"; exit 1 }
}

# ----------------------------------------------------------------------------
# Netlist and delays
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

read_verilog $::env(GATESIM_NETLIST)
link_design ftu
read_sdf $::env(GATESIM_SDF)

# ----------------------------------------------------------------------------
# Probe pins
# ----------------------------------------------------------------------------

proc only_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        puts "ERROR probes: [llength $cells] cells match $pattern"
        exit 1
    }
    return [get_full_name $cells]
}

set probes {}
lappend probes [list "first mux output"  "[only_cell {u_clocking.u_pll_mux.u_out*}]/Y"]
lappend probes [list "core clock root"   "[only_cell {u_clocking.u_scan_mux.u_out*}]/Y"]

# Inputs without a clock reach the pins as unclocked data from time 0, so
# every clock port but the measured one is held constant.
set clock_ports {pll_a pll_b scan_clk clk_io clk_reg}

proc only_clock {clock period} {
    upvar #0 clock_ports clock_ports
    foreach existing [all_clocks] {
        delete_clock $existing
    }
    foreach port $clock_ports {
        unset_case_analysis [get_ports $port]
        if {$port ne $clock} {
            set_case_analysis 0 [get_ports $port]
        }
    }
    create_clock -name probe_$clock -period $period [get_ports $clock]
    set_propagated_clock [all_clocks]
}

# One register of each unit on the core tree, the gated ones included
only_clock pll_a 740.7

proc known {value} {
    return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc clocked_register {unit} {
    set names {}
    foreach cell [get_cells -quiet "$unit.*"] {
        if {[regexp {^(SDFH|DFFHQN)} [get_property $cell ref_name]]} {
            lappend names [get_full_name $cell]
        }
    }
    foreach name [lsort $names] {
        if {[known [get_property [get_pins "$name/CLK"] arrival_max_rise]]} {
            return $name
        }
    }
    puts "ERROR probes: no register of $unit on the core clock"
    exit 1
}

foreach unit {u_dispatch u_hash u_export u_regs u_scanner g_bank\[0\].u_engine g_bank\[3\].u_engine} {
    set register [clocked_register $unit]
    lappend probes [list "register in [string map {\\ {}} $unit]" "$register/CLK"]
}
lappend probes [list "SRAM in bank 0" "[only_cell {g_bank\[0\].u_engine.g_macro\[0\].u_sram.u_macro}]/clk"]

# Gated legs of both muxes, for the overlap and settling checks
set legs {}
foreach mux {u_pll_mux u_scan_mux} {
    foreach leg {0 1} {
        lappend legs "[only_cell u_clocking.$mux.u_leg${leg}_gate*]/GCLK"
    }
}

# ----------------------------------------------------------------------------
# Arrivals of each PLL alone
# ----------------------------------------------------------------------------

# The clock edge is at 0 for a rise and at half the period for a fall, so the
# high phase at a pin is the fall arrival less the rise arrival.
proc arrivals {clock period} {
    upvar probes probes
    only_clock $clock $period
    set result {}
    foreach probe $probes {
        set pin [get_pins [lindex $probe 1]]
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![known $rise] || ![known $fall]} {
            puts "ERROR probes: $clock does not reach [lindex $probe 1]"
            exit 1
        }
        lappend result [list $rise $fall]
    }
    return $result
}

set arrival_a [arrivals pll_a 740.7]
set arrival_b [arrivals pll_b 1250.0]

# ----------------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------------

proc verilog_name {pin} {
    set cell [file dirname $pin]
    set port [file tail $pin]
    set cell [string map {\\ {}} $cell]
    return "dut.\\$cell .$port"
}

set count [llength $probes]
set out [open $::env(GATESIM_PROBES).new w]
puts $out "// Probe pins of [file tail $::env(GATESIM_NETLIST)] with [file tail $::env(GATESIM_SDF)]"
puts $out "localparam int PROBES = $count;"
puts $out "wire \[PROBES-1:0\] probe_clock;"
puts $out "string probe_name \[PROBES\];"
puts $out "string probe_pin \[PROBES\];"
puts $out "real sta_a_rise \[PROBES\];"
puts $out "real sta_a_fall \[PROBES\];"
puts $out "real sta_b_rise \[PROBES\];"
puts $out "real sta_b_fall \[PROBES\];"
set index 0
foreach probe $probes a $arrival_a b $arrival_b {
    puts $out "assign probe_clock\[$index\] = [verilog_name [lindex $probe 1]];"
    incr index
}
puts $out "localparam int LEGS = [llength $legs];"
puts $out "wire \[LEGS-1:0\] leg_clock;"
puts $out "string leg_pin \[LEGS\];"
set index 0
foreach leg $legs {
    puts $out "assign leg_clock\[$index\] = [verilog_name $leg];"
    incr index
}
puts $out "initial begin"
set index 0
foreach leg $legs {
    puts $out "    leg_pin\[$index\] = \"[string map {\\ {}} $leg]\";"
    incr index
}
set index 0
foreach probe $probes a $arrival_a b $arrival_b {
    puts $out "    probe_name\[$index\] = \"[lindex $probe 0]\";"
    puts $out "    probe_pin\[$index\]  = \"[string map {\\ {}} [lindex $probe 1]]\";"
    puts $out "    sta_a_rise\[$index\] = [lindex $a 0]; sta_a_fall\[$index\] = [lindex $a 1];"
    puts $out "    sta_b_rise\[$index\] = [lindex $b 0]; sta_b_fall\[$index\] = [lindex $b 1];"
    incr index
}
puts $out "end"
close $out
file rename -force $::env(GATESIM_PROBES).new $::env(GATESIM_PROBES)

foreach probe $probes a $arrival_a b $arrival_b {
    puts [format "probe %-24s pll_a %9.3f %9.3f  pll_b %9.3f %9.3f  %s" [lindex $probe 0] \
        [lindex $a 0] [lindex $a 1] [lindex $b 0] [lindex $b 1] [lindex $probe 1]]
}
