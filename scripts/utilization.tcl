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

# Count over the core, for the top outside the row of partitions
# Fill and decap cells (class CORE SPACER) fill the rows after routing and
# are taken out again.
source flow/utilization.tcl
lassign [core_utilization] utilization area
set spacers 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        set spacers [expr {$spacers + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set utilization [expr {$utilization - 100.0 * $spacers / $area}]
set verdict ok
if {$utilization > $limit} {
    set verdict FAIL
}
puts [format "%-9s %8.1f%% of %9.0f um2, limit %.0f%%  %s" $design $utilization $area $limit $verdict]
if {$verdict eq "FAIL"} {
    exit 1
}
