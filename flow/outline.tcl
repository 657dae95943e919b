# ----------------------------------------------------------------------------
# outline.tcl  Core outline from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
set macro_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_master $master
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_master eq ""} {
    error "outline: the netlist holds no macro"
}

# Core for the target utilization at the target aspect, from the cell area
# recorded at RTL freeze: the outline is fixed since, and a netlist changed
# after the freeze only moves the utilization.
set utilization [expr {$::env(CORE_UTILIZATION_PCT) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($::env(CELL_AREA_RECORDED) + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set width [expr {$site_width * round(sqrt($core_area / $aspect) * $dbu / $site_width)}]

# The north row is mirrored, so its pins land on the M4 tracks only where
# the core height is twice the pins' track phase, modulo the pitch.
set m4_pitch [[$tech findLayer M4] getPitch]
set pin_phase ""
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_phase [expr {(([$box yMin] + [$box yMax]) / 2) % $m4_pitch}]
        break
    }
}
set rows_target [expr {round($width * $aspect / $row_height)}]
set rows ""
for {set step 0} {$step < 64} {incr step} {
    foreach n [list [expr {$rows_target - $step}] [expr {$rows_target + $step}]] {
        if {$rows eq "" && ($n * $row_height - 2 * $pin_phase) % $m4_pitch == 0} {
            set rows $n
        }
    }
}
if {$rows eq ""} {
    error "outline: no row count puts the north row on track"
}
set height [expr {$rows * $row_height}]

set width_um  [expr {$width / double($dbu)}]
set height_um [expr {$height / double($dbu)}]
set computed  [expr {100.0 * ($::env(CELL_AREA_RECORDED) + $macro_area) * $dbu * $dbu / ($width * $height)}]

# Recorded outline
lassign $::env(CORE_AREA) lx ly ux uy
set recorded_width  [expr {$ux - $lx}]
set recorded_height [expr {$uy - $ly}]
set recorded [expr {100.0 * ($cell_area + $macro_area) / ($recorded_width * $recorded_height)}]
set growth   [expr {$cell_area / $::env(CELL_AREA_RECORDED)}]
lassign $::env(CELL_AREA_BAND) growth_min growth_max

puts "Outline"
puts [format "  cell area          %10.1f um2 (recorded %s)" $cell_area $::env(CELL_AREA_RECORDED)]
puts [format "  macro area         %10.1f um2" $macro_area]
puts [format "  computed core      %10.3f x %.3f um, %.2f%% with the recorded cell area" $width_um $height_um $computed]
puts [format "  recorded core      %10.3f x %.3f um, %.2f%% with this netlist's, %.3f times the recorded cell area" \
    $recorded_width $recorded_height $recorded $growth]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "macro_area_um2      %.1f" $macro_area]
puts $report [format "computed_core_um    %.3f %.3f" $width_um $height_um]
puts $report [format "recorded_core_um    %.3f %.3f" $recorded_width $recorded_height]
puts $report [format "utilization_pct     %.2f" $recorded]
close $report

# Checks
if {abs($recorded_height / $recorded_width - $aspect) > 0.01} {
    error "outline: recorded core is not $aspect high for 1 wide"
}
if {abs($width_um - $recorded_width) > 0.001 || abs($height_um - $recorded_height) > 0.001} {
    error [format "outline: the recorded cell area gives a core of %.3f x %.3f um, not the recorded CORE_AREA" $width_um $height_um]
}
if {$growth < $growth_min || $growth > $growth_max} {
    error [format "outline: this netlist's cells are %.3f times the recorded area, outside %s to %s; the outline fixed at RTL freeze no longer fits it" \
        $growth $growth_min $growth_max]
}
