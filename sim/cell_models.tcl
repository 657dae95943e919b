# ----------------------------------------------------------------------------
# cell_models.tcl  Kit cell models under every Vt name
# ----------------------------------------------------------------------------

# tclsh sim/cell_models.tcl OUTPUT. The kit models only the RVT cells, whose
# LVT and SLVT twins share their function and pins, so each RVT module is
# written once for each Vt tag. Delays come from SDF, never from the models.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh cell_models.tcl OUTPUT"
    exit 1
}
set output [lindex $argv 0]

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "cell_models: FLOW_HOME is not set"
    exit 1
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] < 5} {
    puts stderr "cell_models: kit models missing in $model_dir"
    exit 1
}

# The kit's 10 ps precision would round every annotated delay to 10 ps, and
# the clock pulse checks need a resolution far below the 0.37 ps margin.
set precision {`timescale 1ns/1fs}

set out [open $output.new w]
set modules 0
foreach vt {R L SL} {
    foreach source $sources {
        set file [open $source]
        set text [read $file]
        close $file
        regsub -all {`timescale\s+1ns/10ps} $text $precision text
        regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt" text
        incr modules [regexp -all -line {^module\s} $text]
        puts $out "// from [file tail $source], Vt tag $vt"
        puts $out $text
    }
}
close $out
file rename -force $output.new $output
puts "cell_models: $modules modules in $output"
