# ----------------------------------------------------------------------------
# netlist.tcl  Routed netlist with and without physical-only cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set database [handoff_require HANDOFF_DATABASE]
set handoff  [handoff_require HANDOFF_DIR]

read_db $database

# Fill, decap and tap cells carry no logic. The physical netlist keeps them
# with every supply connection, for layout against schematic at the top.
write_verilog -include_pwr_gnd $handoff/ftu_physical.v

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
if {[llength $physical_only] == 0} {
    error "netlist: the kit has no fill, decap or tap masters"
}

# The logical netlist, for simulation and for timing at the top
write_verilog -remove_cells $physical_only $handoff/ftu.v
