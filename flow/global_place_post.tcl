# ----------------------------------------------------------------------------
# global_place_post.tcl  Spare cells, then the scan chains, after global placement
# ----------------------------------------------------------------------------

# The spares stand before the chains are stitched, and the stitch leaves
# the spare flops off the chains (architecture, spare cells and ECOs).
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
