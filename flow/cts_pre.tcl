# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clock gates taken off the tree before it is built
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# apart from the engine registers. Each macro's clock comes from its own
# clock gate, whose output drives the macro's clock pin alone. The gates'
# clock pins are disconnected here and hung on the SRAM clock sub-tree once
# the register tree stands (cts_post.tcl). Hooks run inside a procedure, so
# the lists are global.
set block [ord::get_db_block]

set ::sram_clock_pins {}
array unset ::sram_clock_gate
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has no clock"
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {[llength $drivers] != 1 || $loads != 1} {
        error "cts_pre: the clock net of [$inst getName] has [llength $drivers] drivers and $loads loads, not one gate and the macro"
    }
    set gate [[lindex $drivers 0] getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]] || [[[lindex $drivers 0] getMTerm] getName] ne "GCLK"} {
        error "cts_pre: the clock of [$inst getName] comes from [$gate getName] ([[$gate getMaster] getName]), not a clock gate's output"
    }
    set clock_iterm [$gate findITerm CLK]
    if {[$clock_iterm getNet] eq "NULL"} {
        error "cts_pre: the clock gate [$gate getName] has no clock"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$clock_iterm getNet] getName]]
    set ::sram_clock_gate([$inst getName]) [$gate getName]
    # Synthesis leaves every cell dont_touch, which bars the disconnect;
    # cts_post.tcl sets it again on the gate once the gate is sized and hung.
    $gate setDoNotTouch 0
    $clock_iterm disconnect
}
if {[llength $::sram_clock_pins] == 0} {
    error "cts_pre: no SRAM"
}
puts "CTS pre: [llength $::sram_clock_pins] SRAM clock gates taken off the tree"
