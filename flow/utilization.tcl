# Utilization of a level

# Cells and macros over the core. A top counts only its own cells and tables,
# over the core outside the row of lanes and its channels.
proc core_utilization {} {
    set block [ord::get_db_block]
    set core [ord::get_db_core]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set used 0.0
    set lane_x0 {}
    set lane_x1 {}
    set lane_height 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getName] eq "jte_lane"} {
            set box [$inst getBBox]
            lappend lane_x0 [ord::dbu_to_microns [$box xMin]]
            lappend lane_x1 [ord::dbu_to_microns [$box xMax]]
            set lane_height [ord::dbu_to_microns [$box getDY]]
            continue
        }
        set used [expr {$used + $area}]
    }
    if {[llength $lane_x0] > 0} {
        set row [expr {([tcl::mathfunc::max {*}$lane_x1] - [tcl::mathfunc::min {*}$lane_x0]) * $lane_height}]
        set core_area [expr {$core_area - $row}]
    }
    return [list [expr {100.0 * $used / $core_area}] $core_area]
}
