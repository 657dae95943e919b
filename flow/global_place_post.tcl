# ----------------------------------------------------------------------------
# global_place_post.tcl  Spare cells, then the scan chains, after global placement
# ----------------------------------------------------------------------------

# The spare flops are scan flops, so the chains are stitched after the
# spares stand (architecture, spare cells and ECOs).
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
