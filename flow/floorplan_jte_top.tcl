# Top floorplan

# Lanes in index order, west to east
proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}
proc compare_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set lanes [lsort -command compare_inst_names [insts_of jte_lane]]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_pitch [expr {$lane_width + $channel}]
if {abs($lane_pitch - 12 * $grid_pitch) > 0.001} {
    error "lane pitch $lane_pitch um is not 12 strap pitches"
}

# Size the strip north of the lanes for the top's own cells and tables,
# counted over the core outside the lanes and channels
set lane_area [expr {[llength $lanes] * $lane_width * $lane_height}]
set table_area [expr {$macro_area - $lane_area}]
# The row of lanes starts at the core's west edge and fills its width
set lane_x0 $::env(LANE_X0)
set margin_y [expr {2 * $row_height}]
set margin_x $lane_x0
set lanes_width [expr {[llength $lanes] * $lane_pitch - $channel}]
set core_width [expr {ceil($lanes_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set strip_area [expr {($cell_area * $growth + $table_area) / $utilization}]

# Rows south of the lanes for the buffers of the ports on the south edge
# (SerDes and lane resets). Without them the buffers found no row near their
# ports and detoured (top run 3: 7,132 global routing overflow), and without
# the buffers these ports met lane pins unbuffered (sign-off of top run 5).
# Each lane's 40 buffers (sg13g2_buf_4) and their 40 diodes took 798 um2
# under lane 0 in top run 13, which fits in three rows under its 96 um of
# pins. Up to attempt A4 of the strip's redesign the top kept six rows and
# up to top run 13 four; the rows went to the strip, and the last one to
# the die's height (attempt A6).
set south_rows 3
set lane_rows [expr {int(ceil($lane_height / $row_height))}]

# Strip height
# The strip takes the rows that 56% gives for the top's own cells and tables,
# and four more for routing. The utilization check counts each lane at its
# own 56% outline, and a routed lane lies about five rows inside it, so the
# die stays inside the block's outline. Up to release 1.1 the strip took
# the rows that the die-area goal left, less one (86); release 1.2's clock
# gating took a quarter of the top's cells, and with them the rows that
# such a strip would have left empty. Four routing rows (79 in all) left 315
# global-route overflow in top run 16, in the strip's two densest areas (the
# mask checker, the bonded PRBS checker and the capture logic); release 1.1
# routed at 86 rows and not at 85, with more cells. The strip takes eight,
# which keeps the die under the utilization check's outline (by about 4 um of
# height on top run 16's cells). Via stacks of at most two cuts under the
# straps gave Metal2 and Metal4 9% more tracks on the same placement but
# Metal3 and Metal5 none, and left 336 overflow, so the grid stays as it was.
set routing_rows 8
set die_area_goal 6068300.0
set goal_rows [expr {int(floor(($die_area_goal / $die_width - 2 * $margin_y) / $row_height)) - $south_rows - $lane_rows}]
set strip_56 [expr {int(ceil($strip_area / $core_width / $row_height))}]
set strip_rows [expr {$strip_56 + $routing_rows}]
puts [format "top strip %d rows; %d at 56%% of its own cells and tables, %d inside the die-area goal" \
    $strip_rows $strip_56 $goal_rows]

set core_height [expr {($south_rows + $lane_rows + $strip_rows) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "top outline %.2f x %.2f um, strip %.2f um" $die_width $die_height [expr {$strip_rows * $row_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_cell_tracks

set core [ord::get_db_core]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set lanes_y0 [expr {$core_y0 + $south_rows * $row_height}]
set lanes_y1 [expr {$lanes_y0 + $lane_height}]

# Lanes in a row above the south rows
set x $lane_x0
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $x $lanes_y0] -orientation R0 -exact
    set x [expr {$x + $lane_pitch}]
}

# Channels between the lanes stay free of cells
for {set i 1} {$i < [llength $lanes]} {incr i} {
    set west [ord::dbu_to_microns [[[lindex $lanes [expr {$i - 1}]] getBBox] xMax]]
    set east [ord::dbu_to_microns [[[lindex $lanes $i] getBBox] xMin]]
    create_blockage -region [list $west $lanes_y0 $east $lanes_y1]
}

# Tables on the north edge, away from the middle of the strip
# Every net between the west and the east lanes crosses the middle, so the
# east-west demand peaks there (about 860 nets at a 317.52 um strip), and a
# table there takes Metal1 to Metal4 from the top 130 um of the strip. The
# capture buffers go to the west end, beside the ring node that reads them,
# and the mask table to the east end. Their pins face south to their logic.
set table_gap 100.0
set mask [insts_of RM_IHPSG13_1P_256x32*]
set captures [lsort -command compare_inst_names [insts_of RM_IHPSG13_1P_256x64*]]
set table_height [ord::dbu_to_microns [[$mask getMaster] getHeight]]
set table_y [expr {$core_y1 - $table_height}]
set centre [expr {($core_x0 + $core_x1) / 2}]
set capture_width [ord::dbu_to_microns [[[lindex $captures 0] getMaster] getWidth]]
# The first buffer sits flush with the core's west edge, which lies on the
# site grid. Rounded up from it, 28.8 / 0.48 came out one site further east
# in top run 10, and the one-site stubs of row left beside the buffer's halo
# took lone fill_1 cells, whose pSD is under the deck's minimum area (pSD.k).
set x $core_x0
foreach capture $captures {
    place_macro -macro_name [$capture getName] -location [list $x $table_y] -orientation R0 -exact
    set x [expr {ceil(($x + $capture_width + $table_gap) / $site_width - 1e-6) * $site_width}]
}
set mask_width [ord::dbu_to_microns [[$mask getMaster] getWidth]]
set mask_x [expr {floor(($core_x1 - $mask_width) / $site_width) * $site_width}]
place_macro -macro_name [$mask getName] -location [list $mask_x $table_y] -orientation R0 -exact

# Add keep-outs and cut rows
foreach table [concat $mask $captures] {
    macro_keepouts $table $halo $pin_keepout
    # The pin-side keep-out is soft, and cells in the nearest row below a
    # table put their NWell closer to the table's than NW.b1 allows (1.8 um).
    # Sign-off found 6 markers at the tables' south corners in top run 5,
    # where that row touched the tables, and again in top run 6, where it
    # ended 2.18 um below them and a 2 um blockage reached no row. The
    # blockage now reaches down to that row's lower edge, so the row stays empty.
    set box [$table getBBox]
    set tx0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    set tx1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    set ty0 [ord::dbu_to_microns [$box yMin]]
    set by0 [expr {$ty0 - 2.0 - $row_height}]
    set by0 [expr {$core_y0 + floor(($by0 - $core_y0) / $row_height) * $row_height}]
    create_blockage -region [list $tx0 $by0 $tx1 $ty0]
}
# The channels lose their rows too, so no rail is left there without a strap.
# This also widens the tables' side halos to half a channel.
cut_rows -halo_width_x [expr {$channel / 2}]

# Free stretches of the north edge, between the tables' halos
set free {}
set x $core_x0
foreach table [lsort -command compare_x [concat $mask $captures]] {
    lappend free [list $x [expr {[ord::dbu_to_microns [[$table getBBox] xMin]] - $halo}]]
    set x [expr {[ord::dbu_to_microns [[$table getBBox] xMax]] + $halo}]
}
lappend free [list $x $core_x1]

# Overlap of two stretches, or nothing
proc overlap {a b} {
    set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
    set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
    if {$x1 - $x0 < 10.0} {
        return {}
    }
    return [list $x0 $x1]
}

# Span in x of a lane's pins whose names match a pattern
proc lane_pin_span {lane pattern} {
    set x0 [ord::dbu_to_microns [[$lane getBBox] xMax]]
    set x1 [ord::dbu_to_microns [[$lane getBBox] xMin]]
    foreach iterm [$lane getITerms] {
        if {[regexp $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
            set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
        }
    }
    return [list $x0 $x1]
}

# The scan_in and scan_out ports of the chains with the given indices
proc scan_ports {indices} {
    set found {}
    foreach port [get_ports -quiet scan_*] {
        set name [get_full_name $port]
        if {[regexp {^scan_(in|out)\\?\[([0-9]+)\\?\]$} $name -> direction bit] && $bit in $indices} {
            lappend found $name
        }
    }
    if {[llength $found] != 2 * [llength $indices]} {
        error "scan ports of chains $indices: found $found"
    }
    return $found
}

# Lane N: its receive pins below it, its mapper pins above it, and its test
# pins beside the ends of its scan chains
# The lane's scan pins sit on its north edge near its east end. Top ports
# that were gathered above lane 2 drew the chains of the other lanes across
# the strip: at the goal's strip the router took scan_out[0] from lane 0
# round the lanes through the west margin and the south rows (attempt A3 of
# the strip's redesign). Each lane's scan_in and scan_out bits now take the
# north edge above the lane's own scan pins, or, where a table covers that
# stretch (lane 3, under the mask table), the east edge just above the lane.
set corner_mappers {}
foreach lane $lanes {
    regexp {([0-9]+)$} [$lane getName] -> index
    set left [ord::dbu_to_microns [[$lane getBBox] xMin]]
    set right [ord::dbu_to_microns [[$lane getBBox] xMax]]

    # Under the lane's own receive pins
    lassign [lane_pin_span $lane {^(lane_clk|lane_rst_n|serdes_)}] pin_x0 pin_x1
    set_io_pin_constraint -region bottom:[expr {$pin_x0 - 5}]-[expr {$pin_x1 + 5}] \
        -pin_names [ports_matching [list lane_clk$index lane_rst_n$index serdes${index}_*]]

    # Mapper pins on the north edge, nearest the lane's own mapper pins,
    # which sit at the lane's west end: on the free stretch of the north
    # edge nearest them, or, where the west margin's stretch of the north
    # edge is nearer (lane 0, whose pins capture buffer 0 covers from the
    # north), there. Up to attempt A3 of the strip's redesign each lane's
    # mapper pins took the widest free stretch above the lane, which for
    # lanes 0 and 1 lay some 750 um east of the lane's pins, and their 38
    # nets ran along the strip under the capture buffers, into the column at
    # the east end of capture buffer 1 where global routing overflowed. In
    # top run 12 lane 0's took the west edge, which the specification keeps
    # for the ring (Physical: the mapper port enters on the north).
    lassign [lane_pin_span $lane {^map_}] mapper_x0 mapper_x1
    set best {}
    set best_distance 1e9
    foreach stretch $free {
        lassign $stretch sx0 sx1
        if {$sx1 - $sx0 < 40} {
            continue
        }
        set distance [expr {max(0, $sx0 - $mapper_x1, $mapper_x0 - $sx1)}]
        if {$distance < $best_distance} {
            set best $stretch
            set best_distance $distance
        }
    }
    set mapper_ports [ports_matching [list map${index}_*]]
    if {$mapper_x0 < $best_distance} {
        lappend corner_mappers $mapper_ports
        puts [format "lane %d mapper pins on the north edge above the west margin" $index]
    } else {
        lassign $best sx0 sx1
        set middle [expr {min(max(($mapper_x0 + $mapper_x1) / 2, $sx0 + 40), $sx1 - 40)}]
        set map_x0 [expr {max($sx0, $middle - 40)}]
        set map_x1 [expr {min($sx1, $middle + 40)}]
        set_io_pin_constraint -region top:$map_x0-$map_x1 -pin_names $mapper_ports
        puts [format "lane %d mapper pins on the north edge, x %.1f to %.1f um" $index $map_x0 $map_x1]
    }

    # Test pins above the lane's scan pins, 40 um either side
    lassign [lane_pin_span $lane {^scan_(in|out)}] scan_x0 scan_x1
    set scan_ports [scan_ports [list [expr {3 * $index}] [expr {3 * $index + 1}] [expr {3 * $index + 2}]]]
    set scan_stretch {}
    foreach stretch $free {
        set part [overlap $stretch [list [expr {$scan_x0 - 40}] [expr {$scan_x1 + 40}]]]
        if {[llength $part]} {
            set scan_stretch $part
        }
    }
    if {[llength $scan_stretch]} {
        set_io_pin_constraint -region top:[lindex $scan_stretch 0]-[lindex $scan_stretch 1] -pin_names $scan_ports
        puts [format "lane %d test pins on the north edge, x %.1f to %.1f um" $index {*}$scan_stretch]
    } else {
        set_io_pin_constraint -region right:[expr {$lanes_y1 + 5}]-[expr {$lanes_y1 + 45}] -pin_names $scan_ports
        puts [format "lane %d test pins on the east edge, y %.1f to %.1f um" $index \
            [expr {$lanes_y1 + 5}] [expr {$lanes_y1 + 45}]]
    }
}

# Clock and reset at the north centre
set_io_pin_constraint -region top:[expr {$centre - 10}]-[expr {$centre + 10}] \
    -pin_names [ports_matching {core_clk core_rst_n}]

# Scan enable, test mode and the core chains' test pins in the middle of the
# widest free stretch of the north edge. The top's two core chains start and
# end there (scan stitching), and the scan enable's tree reaches the whole
# strip from it. At the north centre, beside the clock, they sat at the east
# end of capture buffer 1, where the traffic of the west half of the strip
# meets the full-height strip: a quick global route (30 iterations) left 105
# overflow there, and 0 with these pins at this stretch's middle.
set widest {}
foreach stretch $free {
    if {[llength $widest] == 0 || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest $stretch
    }
}
set test_x [expr {([lindex $widest 0] + [lindex $widest 1]) / 2}]
puts [format "test controls on the north edge at x %.1f um" $test_x]
set_io_pin_constraint -region top:[expr {$test_x - 50}]-[expr {$test_x + 50}] \
    -pin_names [concat [ports_matching {scan_en test_mode}] [scan_ports {12 13}]]

# Ring and the ring chain's test pins on the west edge, beside the strip,
# from 70 um above the lanes, where they lay in top run 12
set ring_y0 [expr {$lanes_y1 + 70}]
set_io_pin_constraint -region left:$ring_y0-[expr {$table_y - $halo - 10}] \
    -pin_names [concat [ports_matching {ring_*}] [scan_ports {14}]]

# Mapper pins above the west margin
# The margin's stretch of the north edge is narrower than a lane's 19
# mapper pins at the 2 um that place_pins keeps, so each takes a Metal4
# track of its own there, every second track from the west, in name order,
# before place_pins places the rest.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal4_grid [[ord::get_db_block] findTrackGrid $metal4]
set track_x0 [ord::dbu_to_microns [lindex [$metal4_grid getGridX] 0]]
set track_pitch [expr {[ord::dbu_to_microns [lindex [$metal4_grid getGridX] 1]] - $track_x0}]
set pin_width [ord::dbu_to_microns [$metal4 getWidth]]
# The shape that place_pins gives: minimum width, and long enough for the
# layer's minimum area (0.2 x 0.72 um)
set pin_length [expr {ceil([$metal4 getArea] / $pin_width / 0.005 - 1e-6) * 0.005}]
foreach ports $corner_mappers {
    set n [llength $ports]
    set x [expr {$track_x0 + ceil((($margin_x - 2 * $track_pitch * ($n - 1)) / 2 - $track_x0) / $track_pitch) * $track_pitch}]
    if {$x < 2.0 || $x + 2 * $track_pitch * ($n - 1) > $margin_x - 2.0} {
        error [format "%d mapper pins do not fit the %.2f um west margin" $n $margin_x]
    }
    foreach port [lsort -dictionary $ports] {
        place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$die_height - $pin_length / 2}]] \
            -pin_size [list $pin_width $pin_length]
        set x [expr {$x + 2 * $track_pitch}]
    }
    puts [format "mapper pins above the west margin, x %.2f to %.2f um" \
        [expr {$x - 2 * $track_pitch * $n}] [expr {$x - 2 * $track_pitch}]]
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# Signals may use TopMetal1, which the lanes leave to the grid
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
