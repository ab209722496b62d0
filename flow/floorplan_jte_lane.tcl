# Lane partition floorplan

# Fix the width to the grid, so that lane plus channel is 12 strap pitches
set die_width [expr {12 * $grid_pitch - $channel}]
set margin_x 4.8
set margin_y [expr {2 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]

# Size the height for the utilization after growth
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "lane outline %.2f x %.2f um, %d rows" $die_width $die_height $rows]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_cell_tracks

set core [ord::get_db_core]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Elastic buffer flush in the south-west corner, pins facing north
set elastic [insts_of RM_IHPSG13_2P_256x32*]
place_macro -macro_name [$elastic getName] -location [list $core_x0 $core_y0] -orientation MX -exact
set elastic_x1 [ord::dbu_to_microns [[$elastic getBBox] xMax]]

# Stimulus tables at the west, pin edge 150 um below the north edge, which
# leaves the strip above them to the port registers
set table_depth 150.0
set sine [insts_of RM_IHPSG13_1P_256x16*]
set wander [insts_of RM_IHPSG13_1P_256x32*]
set table_height [ord::dbu_to_microns [[$sine getMaster] getHeight]]
set table_y [expr {$core_y0 + floor(($core_y1 - $table_depth - $table_height - $core_y0) / $row_height) * $row_height}]
place_macro -macro_name [$sine getName] -location [list $core_x0 $table_y] -orientation MX -exact
set sine_x1 [ord::dbu_to_microns [[$sine getBBox] xMax]]

# Leave a routing channel between the tables. Metal2 to Metal4 cannot
# cross a table, and the global router does not detour a net from above a
# table to below it as far as the strip east of the tables.
set table_channel 40.0
set wander_x [expr {$core_x0 + ceil(($sine_x1 + 2 * $halo + $table_channel - $core_x0) / $site_width) * $site_width}]
place_macro -macro_name [$wander getName] -location [list $wander_x $table_y] -orientation MX -exact

# Add keep-outs and cut rows
foreach macro [list $elastic $sine $wander] {
    macro_keepouts $macro $halo $pin_keepout
}
cut_rows -halo_width_x $halo

# Keep the channel and the strip east of the tables free of cells
# Every net between the north edge and the logic below the tables (about
# 450) crosses in one of them. Cells placed there took the tracks they need
# and left the global route with overflow.
set wander_x1 [ord::dbu_to_microns [[$wander getBBox] xMax]]
set channel_y0 [expr {$table_y - $halo}]
set channel_y1 [expr {$table_y + $table_height + $halo}]
# Both also cover the corners beside each table's pin edge, where a cell
# would leave too little P-well between its N-well and the table's (NW.b1).
create_blockage -region [list $sine_x1 $channel_y0 $wander_x $channel_y1]
create_blockage -region [list $wander_x1 $channel_y0 $core_x1 $channel_y1]

# Remove the rows between the tables, whose rails would have no strap of
# their own net to join
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box xMin]] >= $sine_x1 + $halo - 0.01
            && [ord::dbu_to_microns [$box xMax]] <= $wander_x - $halo + 0.01} {
        odb::dbRow_destroy $row
    }
}

# South edge: the receive side east of the elastic buffer
set south_x0 [expr {$elastic_x1 + $halo}]
set_io_pin_constraint -region bottom:$south_x0-$core_x1 \
    -pin_names [ports_matching {lane_clk lane_rst_n serdes_*}]

# North edge, west to east: stimulus, register bus, clock and reset at the
# centre, deskew, results, TIE and test. Each group gets a share of the edge
# in proportion to its pins, and at least four pins' worth.
set north_groups {
    {map_*}
    {reg_*}
    {core_clk core_rst_n}
    {dsk_*}
    {res_*}
    {tie_*}
    {scan_* test_mode}
}
set north_total 0
foreach group $north_groups {
    incr north_total [expr {max(4, [llength [ports_matching $group]])}]
}
set gap 4.0
set span [expr {$core_x1 - $core_x0 - $gap * [llength $north_groups]}]
set x $core_x0
foreach group $north_groups {
    set names [ports_matching $group]
    set width [expr {$span * max(4, [llength $names]) / $north_total}]
    set_io_pin_constraint -region top:$x-[expr {$x + $width}] -pin_names $names
    set x [expr {$x + $width + $gap}]
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# Signals stay below the partition's grid layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
