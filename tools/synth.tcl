# ----------------------------------------------------------------------------
# synth.tcl  gatesyn script for ftu at the SS corner
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR BANKS THREADS CONSTRAINTS RTL_FILES..
# BANKS "default" keeps the top's own value.
lassign $argv out_dir banks threads constraints
set sources [lrange $argv 4 end]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock buffers map to LVT; RVT takes the rest.
# SLVT is left to repair, which counts it against its share.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

# The platform's own list, then every flop without a scan twin (the flow
# swaps DFFHQN for SDFH), the falling-edge and asynchronous flops, and the
# RVT flops, which would otherwise win on leakage. With the latches barred
# too, a latch in the RTL stops the run (MAP-004).
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$banks eq "default"} {
    read_rtl -top ftu {*}$sources
} else {
    read_rtl -top ftu -parameter BANKS=$banks {*}$sources
}

# The FIFOs' storage (8 words of 762 and 512 bits) is built from flops.
set_memory_limit 8192

# Registers pair by name with the RTL and keep their polarity, so that the
# netlist checks register by register against it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

read_sdc -read_dir /opt/signoff $constraints

# Case analysis here cuts paths only at the pin it names, so the resets'
# scan bypass stays live and would bind every register to the reset ports.
# Timing holds it off in the functional modes; synthesis drops those paths.
set_false_path -from [get_ports {rst_core_n rst_io_n rst_reg_n}]

# Kit cells placed in the RTL (clock gates, mux legs, their flops) stay as
# written, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "is_hierarchical == false && ref_name =~ *_ASAP7_75t_*"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                        > $out_dir/results.txt
report_cell_usage                     > $out_dir/cells_by_module.txt
report_cell_usage -flat               > $out_dir/cells.txt
report_estimate -path_count 4         > $out_dir/estimate.txt
report_checks -path_count 20          > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
write_register_record -flat           $out_dir/registers.tsv

write_netlist -flat $out_dir/ftu.v
