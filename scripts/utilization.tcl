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
# DAMAGE=die makes the die 10% taller, as a floorplan that ignored the
# outline would.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    if {$::env(DAMAGE) ne "die"} {
        puts "FAIL unknown damage $::env(DAMAGE)"
        exit 1
    }
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 10}]]
    puts "damage: die 10% taller"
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
# The floorplan keeps two rows between the core and the die at the north and south.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set margin_y [expr {4 * $row_height}]
set wanted [expr {($cell_area + $macro_area) / ($limit / 100.0)}]
set wanted_height [expr {$core_height - $area / $core_width + $wanted / $core_width}]
puts [format "%-9s standard cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
    $design $cell_area $macro_area [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_width $core_height]
puts [format "%-9s at %.0f%% the core would be %.2f x %.2f um, the die %.2f x %.2f um" \
    $design $limit $core_width $wanted_height [expr {$core_width + $margin_x}] [expr {$wanted_height + $margin_y}]]

# Outline that the limit gives
# Utilization is a die-cost target, so a level passes when its die is no
# larger than that outline, however dense it is. The top's outline takes each
# lane at its own outline, which the lane's run writes to OUTLINE_FILE.
set outline_height [expr {$wanted_height + $margin_y}]
if {$design eq "jte_lane"} {
    set file [open $::env(OUTLINE_FILE) w]
    puts $file [format "%.3f %.3f" [ord::dbu_to_microns [$die dy]] $outline_height]
    close $file
} else {
    if {![file exists $::env(OUTLINE_FILE)]} {
        puts "FAIL no lane outline in $::env(OUTLINE_FILE); judge the lane first"
        exit 1
    }
    set file [open $::env(OUTLINE_FILE)]
    lassign [read $file] lane_height lane_outline_height
    close $file
    set outline_height [expr {$outline_height + $lane_outline_height - $lane_height}]
    puts [format "%-9s with each lane at its own outline (%.2f um for %.2f um), the die would be %.2f x %.2f um" \
        $design $lane_outline_height $lane_height [expr {$core_width + $margin_x}] $outline_height]
}
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set outline_area [expr {($core_width + $margin_x) * $outline_height}]

set verdict ok
if {$die_area > $outline_area} {
    set verdict FAIL
}
puts [format "%-9s %8.1f%% of %9.0f um2; die %.0f um2 against the outline's %.0f um2  %s" \
    $design $utilization $area $die_area $outline_area $verdict]
if {$verdict eq "FAIL"} {
    exit 1
}
