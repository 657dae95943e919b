# ----------------------------------------------------------------------------
# chains.tcl  Scan chains traced from each scan output
# ----------------------------------------------------------------------------

# sta -exit -no_init sim/chains.tcl, with GATESIM_NETLIST and GATESIM_CHAINS
# (the include file to write). Each chain is followed back from scan_out
# through buffers, inverters and scan flops (SI to QN) to its scan_in, so the
# testbench learns its length and how often it inverts from the netlist.

foreach name {GATESIM_NETLIST GATESIM_CHAINS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR chains: $name is not set"
        exit 1
    }
}
if {![file exists $::env(GATESIM_NETLIST)]} {
    puts "ERROR chains: no file $::env(GATESIM_NETLIST)"
    exit 1
}

set chain_count 48
set chain_limit 600

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_verilog $::env(GATESIM_NETLIST)
link_design ftu

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

proc driver_of {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return $drivers
}

proc fail {message} {
    puts "ERROR chains: $message"
    exit 1
}

# after: inversions from each flop's output to its scan output
set chained [dict create]
set after   [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [get_nets -quiet "scan_out\[$index\]"]
    if {$net eq ""} {
        fail "no net scan_out\[$index\]"
    }
    set flops {}
    set inverts 0
    set steps 0
    while 1 {
        if {[incr steps] > 4 * $chain_limit} {
            fail "chain $index does not reach scan_in\[$index\] within [expr {4 * $chain_limit}] cells"
        }
        set at_input 0
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_full_name $port] eq "scan_in\[$index\]"} {
                set at_input 1
            }
        }
        if {$at_input} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "chain $index: net [get_full_name $net] has no single driver and no port scan_in\[$index\]"
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[regexp {^SDFH} $master]} {
            if {[dict exists $chained $name]} {
                fail "$name is on chains [dict get $chained $name] and $index"
            }
            dict set chained $name $index
            dict set after $name $inverts
            set flops [linsert $flops 0 $name]
            set inverts [expr {!$inverts}]
            set net [get_nets -of_objects [get_pins "$name/SI"]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [get_nets -of_objects [get_pins "$name/A"]]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverts [expr {!$inverts}]
            set net [get_nets -of_objects [get_pins "$name/A"]]
        } else {
            fail "chain $index is not stitched: scan_out\[$index\] leads back to $name ($master)"
        }
    }
    if {[llength $flops] == 0} {
        fail "chain $index holds no scan flop"
    }
    lappend chains [list [llength $flops] $inverts $flops]
}

# Free spare flops are off the chains (architecture, spare cells and ECOs).
# A spare flop whose D an ECO has moved off its cluster's tie nets is in use
# and must be on a chain like any register.
set scan_flops 0
set unchained {}
foreach cell [get_cells -quiet *] {
    if {![string match SDFH* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $cell]
    if {[regexp {^spare_(\d\d)_} $name -> cluster]} {
        set data [get_nets -quiet -of_objects [get_pins $name/D]]
        if {$data ne "" && [get_full_name $data] in [list spare_${cluster}_lo spare_${cluster}_hi]} {
            continue
        }
        if {![dict exists $chained $name]} {
            lappend unchained $name
        }
    }
    incr scan_flops
}
if {[llength $unchained]} {
    fail "spare flops in use on no chain: [join $unchained {, }]"
}

# ----------------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------------

set longest 0
set total 0
foreach chain $chains {
    set longest [expr {max($longest, [lindex $chain 0])}]
    incr total [lindex $chain 0]
}

set out [open $::env(GATESIM_CHAINS).new w]
puts $out "// Scan chains of [file tail $::env(GATESIM_NETLIST)]"
puts $out "localparam int CHAINS        = $chain_count;"
puts $out "localparam int LONGEST       = $longest;"
puts $out "localparam int CHAINED_FLOPS = $total;"
puts $out "localparam int SCAN_FLOPS    = $scan_flops;"
puts $out "int           chain_length  \[CHAINS\];"
puts $out "bit           chain_inverts \[CHAINS\];"
puts $out "int           flop_chain    \[CHAINED_FLOPS\];"
puts $out "int           flop_position \[CHAINED_FLOPS\];"
puts $out "string        flop_name     \[CHAINED_FLOPS\];"
puts $out "bit           flop_inverts  \[CHAINED_FLOPS\];"
puts $out "wire \[CHAINED_FLOPS-1:0\] flop_clock;"
set flop 0
foreach chain $chains {
    foreach name [lindex $chain 2] {
        puts $out "assign flop_clock\[$flop\] = dut.\\[string map {\\ {}} $name] .CLK;"
        incr flop
    }
}
puts $out "initial begin"
set index 0
set flop 0
foreach chain $chains {
    puts $out "    chain_length\[$index\] = [lindex $chain 0]; chain_inverts\[$index\] = [lindex $chain 1];"
    set position 0
    foreach name [lindex $chain 2] {
        puts $out "    flop_chain\[$flop\] = $index; flop_position\[$flop\] = $position; flop_inverts\[$flop\] = [dict get $after $name];"
        puts $out "    flop_name\[$flop\] = \"[string map {\\ {} \" {}} $name]\";"
        incr position
        incr flop
    }
    incr index
}
puts $out "end"
close $out
file rename -force $::env(GATESIM_CHAINS).new $::env(GATESIM_CHAINS)

puts "chains: $chain_count chains, longest $longest, $total of $scan_flops scan flops chained"
