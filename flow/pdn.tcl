# ----------------------------------------------------------------------------
# pdn.tcl  Rails, M5 straps, M8 and M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] columns.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps, two pairs in every column between the reserved M7 stripes, also
# over the macros, whose M4 supply pins they cross
set column_um [expr {$column / double($dbu)}]
foreach centre [lrange $straps 0 1] {
    set offset [expr {fmod(($centre - $strap_half - $core_lx) / double($dbu), $column_um)}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $column_um -offset $offset
}

# Mesh and block supply pins
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width \
    -pitch $column_um -offset [expr {$column_um / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width \
    -pitch [expr {4 * $column_um}] -offset [expr {$column_um / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacks M5 to M8 sit on the straps, outside the reserved stripes. The cut
# pitches keep V6 and V8 at the deck's spacing. The stack's M6 and M7 pads
# are as tall as its cut rows, and M6 runs east-west, where the deck allows
# at most 0.64 um across a wire (M6.W.2). Eight rows give pads of 0.592 and
# 0.614 um, also clear of the multiples of 64 nm that M6.W.3 forbids. At
# about 0.01 ohm a cut, the fewer cuts add nothing worth counting to the
# drop, and the M8 straps keep their full width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
