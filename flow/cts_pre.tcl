# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clock pins taken off the tree before it is built
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# apart from the engine registers. Their clock pins are disconnected here
# and hung on the register tree once it stands (cts_post.tcl). Hooks run
# inside a procedure, so the list is global.
set block [ord::get_db_block]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has no clock"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "CTS pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
