# ----------------------------------------------------------------------------
# tapcell.tcl  Row cutting, end caps and taps
# ----------------------------------------------------------------------------

# Row pieces narrower than ROW_MIN_WIDTH get no tap, so they are dropped.
# This removes the rows inside the bank channels.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width  $::env(ROW_MIN_WIDTH)

# Checks
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set least [expr {round($::env(ROW_MIN_WIDTH) * $dbu)}]
set rows  0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $least} {
        error "tapcell: row [$row getName] is [expr {([$box xMax] - [$box xMin]) / double($dbu)}] um wide"
    }
    incr rows
}
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        incr taps
    }
}
puts "Tapcell: $rows row pieces, $taps taps and end caps"
