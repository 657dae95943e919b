# ----------------------------------------------------------------------------
# eco_procs.tcl  Routing steps of the metal-only ECO in the layout tool
# ----------------------------------------------------------------------------

# Detailed routing for a metal-only ECO: the router cures the new wires'
# antennas by bridging on metal, and without timing it adds no repeater, so
# no cell is added
proc metal_only_route {drc_file} {
    detailed_route -output_drc $drc_file -bridge_antennas -no_timing -verbose 1
}

# Segments of a net's wire, for telling which wires the router moved
proc wire_segments {wire} {
    return [$wire count]
}
