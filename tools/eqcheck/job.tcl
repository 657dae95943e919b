# ----------------------------------------------------------------------------
# job.tcl  Writes the eqcheck job for ftu against its reference
# ----------------------------------------------------------------------------

# tclsh tools/eqcheck/job.tcl INPUT_DIR WALL_SECONDS THREADS LIBERTY..
lassign $argv input_dir wall threads
set libraries [lrange $argv 3 end]
set inputs    [file tail $input_dir]

set quoted {}
foreach library $libraries {
    lappend quoted '[file normalize $library]'
}

# An x in the reference may take any value only where the findings name one.
set golden_x free
if {![catch {open $input_dir/ref.found} channel]} {
    if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} [read $channel]]} {
        set golden_x dont_care
    }
    close $channel
}

puts "input_paths:"
puts "  - \['$inputs/ref.v', '$inputs/ref.v.boxes'\]"
puts "  - \['$inputs/ftu.v', '$inputs/ref.v.boxes'\]"
puts "verilog_design1_top: 'ftu'"
puts "verilog_design2_top: 'ftu'"
puts "liberty_files: \[[join $quoted {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[pll_a, pll_b, clk_io, clk_reg, scan_clk\]"

# Five clocks: glitches and crossings are left to timing and the testbench.
puts "control_rule: off"

# Scan flops and clock gates compared in functional mode
puts "constants: {scan_en: 0}"

if {[file isdirectory $input_dir/stages]} {
    puts "hints: \['$inputs/stages'\]"
}
puts "budget_wall_s: $wall"
puts "threads: $threads"
