# Floorplan

source flow/setup.tcl
read_netlist $::env(NETLIST)

# Fold gates that synthesis put behind the RTL's gates
source flow/clock_gates.tcl
merge_cascaded_gates

# Scan twin of each flop
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Sum cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]

# Layout rules shared by the levels
set utilization 0.56
set growth 1.15
set grid_pitch 75.6
set channel 30.0
set row_height 3.78
set site_width 0.48
set halo 10.0
set pin_keepout 20.0

# Routing tracks on the cell grid. The LEF pitches miss the cells' pins, so
# every lower layer gets 0.48 um across and 0.42 um up.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# Keep-outs around a placed macro: a hard halo on three edges and a partial
# blockage in front of the pin edge, so that the pin registers can sit close.
proc macro_keepouts {inst halo pin_keepout} {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set core [ord::get_db_core]
    set cx0 [ord::dbu_to_microns [$core xMin]]
    set cy0 [ord::dbu_to_microns [$core yMin]]
    set cx1 [ord::dbu_to_microns [$core xMax]]
    set cy1 [ord::dbu_to_microns [$core yMax]]
    if {[$inst getOrient] eq "MX"} {
        set pin_box [list $x0 $y1 $x1 [expr {$y1 + $pin_keepout}]]
        set halo_boxes [list \
            [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 $y1] \
            [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y1] \
            [list $x0 [expr {$y0 - $halo}] $x1 $y0]]
    } else {
        set pin_box [list $x0 [expr {$y0 - $pin_keepout}] $x1 $y0]
        set halo_boxes [list \
            [list [expr {$x0 - $halo}] $y0 $x0 [expr {$y1 + $halo}]] \
            [list $x1 $y0 [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
            [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
    }
    foreach box [concat [list $pin_box] $halo_boxes] {
        lassign $box bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, $cx0)}]
        set by0 [expr {max($by0, $cy0)}]
        set bx1 [expr {min($bx1, $cx1)}]
        set by1 [expr {min($by1, $cy1)}]
        if {$bx1 - $bx0 < 0.01 || $by1 - $by0 < 0.01} {
            continue
        }
        if {$box eq $pin_box} {
            create_blockage -region [list $bx0 $by0 $bx1 $by1] -max_density 40
        } else {
            create_blockage -region [list $bx0 $by0 $bx1 $by1]
        }
    }
}

source flow/floorplan_$design.tcl

report_design_area
save_stage 2_floorplan
