# ----------------------------------------------------------------------------
# ftu_ports.sdc  Drivers, loads and port budgets by interface
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load  4 [get_ports desc_ready]
set_load 10 [get_ports {exp_valid exp_data[*]}]
set_load  4 [get_ports {reg_ack reg_rdata[*]}]
set_load  4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

set descriptor_inputs  {desc_valid desc_data[*]}
set descriptor_outputs {desc_ready}
set export_inputs      {exp_ready}
set export_outputs     {exp_valid exp_data[*]}
set register_inputs    {reg_req reg_we reg_addr[*] reg_wdata[*]}
set register_outputs   {reg_ack reg_rdata[*]}

# In capture every register runs on scan_clk and the tester drives the
# functional ports, so they keep their budgets against that clock.
if {$ftu_mode in {fast slow}} {
    set io_clock  clk_io
    set reg_clock clk_reg
} else {
    set io_clock  scan_clk
    set reg_clock scan_clk
}

if {$ftu_mode ne "shift"} {

    # ------------------------------------------------------------------------
    # Descriptor input
    # ------------------------------------------------------------------------

    set outside [at_mean_arrival $io_clock]
    set_input_delay  {*}$outside -max 400 [get_ports $descriptor_inputs]
    set_input_delay  {*}$outside -min   0 [get_ports $descriptor_inputs]
    set_output_delay {*}$outside -max 400 [get_ports $descriptor_outputs]
    set_output_delay {*}$outside -min   0 [get_ports $descriptor_outputs]

    # ------------------------------------------------------------------------
    # Export output
    # ------------------------------------------------------------------------

    set_input_delay  {*}$outside -max 500 [get_ports $export_inputs]
    set_input_delay  {*}$outside -min   0 [get_ports $export_inputs]
    set_output_delay {*}$outside -max 500 [get_ports $export_outputs]
    set_output_delay {*}$outside -min   0 [get_ports $export_outputs]

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    set outside [at_mean_arrival $reg_clock]
    set_input_delay  {*}$outside -max 2250 [get_ports $register_inputs]
    set_input_delay  {*}$outside -min    0 [get_ports $register_inputs]
    set_output_delay {*}$outside -max 2250 [get_ports $register_outputs]
    set_output_delay {*}$outside -min    0 [get_ports $register_outputs]

} else {

    # ------------------------------------------------------------------------
    # Functional ports in shift
    # ------------------------------------------------------------------------

    # While the chains shift, the tester holds the functional inputs and
    # ignores the functional outputs; both keep a bound of one scan_clk period.
    set functional_inputs  [get_ports [concat $descriptor_inputs $export_inputs $register_inputs]]
    set functional_outputs [get_ports [concat $descriptor_outputs $export_outputs $register_outputs]]
    set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
    set_false_path -hold -from $functional_inputs
    set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
    set_false_path -hold -to $functional_outputs
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched after placement. Until then scan_in reads nothing
# and scan_out is tied low, so their constraints wait for the chains.
set scan_nets  [get_nets -quiet {scan_in[*]}]
set scan_loads {}
if {[llength $scan_nets]} {
    set scan_loads [get_pins -quiet -of_objects $scan_nets]
}

# The tester shifts at 100 MHz with a fifth of the period on each side.
if {$ftu_mode in {shift capture}} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[*]}]
    set_input_delay  {*}$outside -min    0 [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]
    if {$ftu_mode eq "shift"} {
        # The tester changes scan_en between the last shift edge and the
        # capture edge and back after it, with the scan inputs' budget, so
        # its tree is timed at every SE and TE pin against the next edge.
        set_input_delay  {*}$outside -max 2000 [get_ports scan_en]
        set_input_delay  {*}$outside -min    0 [get_ports scan_en]
    }
} elseif {[llength $scan_loads]} {
    # In functional modes the chain ends join registers on other clocks and
    # nothing samples them; they keep a bound of one scan_clk period.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
