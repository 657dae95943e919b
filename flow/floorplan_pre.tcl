# ----------------------------------------------------------------------------
# floorplan_pre.tcl  Outline and clock cells ahead of the floorplan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
