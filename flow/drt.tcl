# Detailed route

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage $build_dir/8_grt.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $build_dir/reports/9_drt.rpt

# Route only a clean global route
# Global routing must have left no overflow, every clock's setup must be
# within 5% of its period and hold within 0.1 ns, at both corners.
set global_report [open $build_dir/reports/8_grt.rpt]
set refused {}
foreach line [split [read $global_report] "\n"] {
    if {[regexp {^overflow (\d+)} $line -> overflow] && $overflow > 0} {
        lappend refused $line
    }
    if {[regexp {^slack setup (\S+)\s+\S+\s+worst\s+(\S+)} $line -> clock slack]} {
        set period [get_property [get_clocks $clock] period]
        if {$slack < -0.05 * $period} {
            lappend refused $line
        }
    }
    if {[regexp {^slack hold\s+\S+\s+\S+\s+worst\s+(\S+)} $line -> slack] && $slack < -0.1} {
        lappend refused $line
    }
}
close $global_report
if {[llength $refused]} {
    puts "drt: global route not ready for detailed routing:"
    puts [join $refused "\n"]
    exit 1
}

# Route within the layers stored in the floorplan
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "drt: routing up to $top_layer"
detailed_route -output_drc $build_dir/reports/9_drt_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the final wires
# The router's wires differ from the global routes that were repaired, so
# each violation left gets a diode or a jumper and its nets are routed again.
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $build_dir/reports/9_drt_antenna.rpt
    set violations [ant::antenna_violation_count]
    puts "drt: antenna round $round, $violations violations"
    if {$violations == 0} {
        break
    }
    # A diode did not cure one lane net in three rounds (ratio 262 on
    # Metal2), so later rounds break the wire with a jumper instead.
    if {$round == 1} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    } else {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -jumper_only
    }
    detailed_placement
    global_connect
    detailed_route -output_drc $build_dir/reports/9_drt_drc.rpt -droute_end_iter 64 -verbose 1
}

# Count the router's markers
set markers 0
if {[file exists $build_dir/reports/9_drt_drc.rpt]} {
    set drc [open $build_dir/reports/9_drt_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
}

estimate_parasitics -global_routing
report_stage $report
report_line $report "router markers $markers"
report_line $report "antenna violations [ant::antenna_violation_count]"

save_stage 9_drt
