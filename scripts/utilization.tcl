# Utilization of a placed level

set design $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set limit 56.0

# Latest placed database unless one is named
set odb ""
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set odb $::env(ODB)
} else {
    foreach stage {final 9_drt 8_grt 7_cts 6_place} {
        if {[file exists $layout_dir/$stage.odb]} {
            set odb $layout_dir/$stage.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    puts "FAIL no placed database for $design in $layout_dir"
    exit 1
}
puts "utilization: $odb"
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    puts "FAIL $odb holds [$block getName], not $design"
    exit 1
}

# Break the level on request, to show that the check can fail
# DAMAGE=cells adds 3,000 unplaced sg13g2_buf_16 cells, about 10% of the
# lane's core.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    if {$::env(DAMAGE) ne "cells"} {
        puts "FAIL unknown damage $::env(DAMAGE)"
        exit 1
    }
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    for {set i 0} {$i < 3000} {incr i} {
        odb::dbInst_create $block $master damage_buffer_$i
    }
    puts "damage: 3000 sg13g2_buf_16 added"
}

# Count over the core, for the top outside the row of partitions. The
# count leaves out fill cells (class CORE SPACER), which fill the rows after
# routing.
source flow/utilization.tcl
lassign [core_utilization] utilization area

# Standard-cell and macro areas, and the outline that the limit would give
# with the same core width (the top's lane row kept as it is)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [$master getName] eq "jte_lane"} {
        continue
    }
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match BLOCK* $type]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
set core [ord::get_db_core]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set margin_x [expr {[ord::dbu_to_microns [$die dx]] - $core_width}]
set margin_y [expr {[ord::dbu_to_microns [$die dy]] - $core_height}]
set wanted [expr {($cell_area + $macro_area) / ($limit / 100.0)}]
set wanted_height [expr {$core_height - $area / $core_width + $wanted / $core_width}]
puts [format "%-9s standard cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
    $design $cell_area $macro_area [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_width $core_height]
puts [format "%-9s at %.0f%% the core would be %.2f x %.2f um, the die %.2f x %.2f um" \
    $design $limit $core_width $wanted_height [expr {$core_width + $margin_x}] [expr {$wanted_height + $margin_y}]]

set verdict ok
if {$utilization > $limit} {
    set verdict FAIL
}
puts [format "%-9s %8.1f%% of %9.0f um2, limit %.0f%%  %s" $design $utilization $area $limit $verdict]
if {$verdict eq "FAIL"} {
    exit 1
}
