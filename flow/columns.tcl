# ----------------------------------------------------------------------------
# columns.tcl  Macro rows, strips and column grid from the core
# ----------------------------------------------------------------------------

# Lengths are in database units. A bank pair is two macros facing each other
# across the channel. The column pitch is a quarter of a pair, so the channels,
# the corridor edges, the reserved M7 stripes and the M5 straps share one grid.

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set core_lx     [$core xMin]
set core_ly     [$core yMin]
set core_ux     [$core xMax]
set core_uy     [$core yMax]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Macro
set macro_master [[ord::get_db] findMaster $::env(MACRO_NAME)]
if {$macro_master eq "NULL"} {
    error "columns: no master $::env(MACRO_NAME)"
}
set macro_width  [$macro_master getWidth]
set macro_height [$macro_master getHeight]

set macro_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $macro_master} {
        incr macro_count
    }
}
if {$macro_count == 0 || $macro_count % 4 != 0} {
    error "columns: $macro_count macros do not fill two rows of pairs"
}

# Rows
set channel        [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set pair_width     [expr {2 * $macro_width + $channel}]
set pairs_per_row  [expr {$macro_count / 4}]
set row_width      [expr {$pairs_per_row * $pair_width}]
set column         [expr {$pair_width / 4}]
if {$pair_width % 4 != 0} {
    error "columns: pair width $pair_width is no multiple of 4 units"
}

# The corridor is an even number of columns, so the south banks stay in step
# with the north ones and with the stripes.
set corridor_min [expr {round($::env(CORRIDOR_MIN) * $dbu)}]
set corridor     [expr {2 * $column * int(ceil($corridor_min / (2.0 * $column)))}]

set strip_north [expr {($core_width - $row_width) / 2}]
set strip_south [expr {($core_width - $row_width - $corridor) / 2}]
if {$strip_south <= 0} {
    error "columns: the south row ([expr {($row_width + $corridor) / double($dbu)}] um) exceeds the core width"
}

# Stripe centres at the pair edges and quarter points
set column_origin [expr {$core_lx + $strip_north}]
set column_first  [expr {$column_origin - $column * (($column_origin - $core_lx) / $column)}]
set stripe_half   [expr {round($column * $::env(M7_RESERVED) / 2.0)}]

set stripes {}
for {set x $column_first} {$x - $stripe_half < $core_ux} {incr x $column} {
    lappend stripes [list [expr {max($x - $stripe_half, $core_lx)}] [expr {min($x + $stripe_half, $core_ux)}]]
}

# M5 strap pairs, two in the free part of each column, in microns and units
set strap_width   0.120
set strap_spacing 0.072
set strap_half    [expr {round((2 * $strap_width + $strap_spacing) * $dbu / 2.0)}]
set strap_shift   [expr {($column - 2 * $stripe_half) / 4}]
set straps {}
for {set x [expr {$column_first - $column}]} {$x < $core_ux} {incr x $column} {
    foreach centre [list [expr {$x + $column / 2 - $strap_shift}] [expr {$x + $column / 2 + $strap_shift}]] {
        if {$centre - $strap_half > $core_lx && $centre + $strap_half < $core_ux} {
            lappend straps $centre
        }
    }
}

# Edge stripes
# The grid's stripes leave the partial columns at the core edges short of a
# third. Each edge gets a stripe from the edge to the outer strap pair, less
# one M7 pitch, so that a trunk on its last track keeps its spacing to the
# pads of the via stacks. Abutted copies, mirrored or not, join their edge
# stripes into one stripe on the common edge, midway between their last
# grid stripes.
set m7_pitch    [[$tech findLayer M7] getPitch]
set strap_first [tcl::mathfunc::min {*}$straps]
set strap_last  [tcl::mathfunc::max {*}$straps]
set edge_west   [expr {$strap_first - $strap_half - $m7_pitch}]
set edge_east   [expr {$strap_last + $strap_half + $m7_pitch}]
if {$edge_west > $core_lx && $edge_west < [lindex $stripes 0 0]} {
    set stripes [linsert $stripes 0 [list $core_lx $edge_west]]
}
if {$edge_east < $core_ux && $edge_east > [lindex $stripes end 1]} {
    lappend stripes [list $edge_east $core_ux]
}
