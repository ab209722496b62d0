# Clock trees and timing repair

source flow/setup.tcl
source flow/report_stage.tcl
load_stage $build_dir/6_place.odb
set report $build_dir/reports/7_cts.rpt

# Build every tree
# Liberty's fanout limit of 8 holds for clock buffers too, so no leaf cluster
# has more than 8 sinks. The trees carry no non-default rule, because timing
# repair after the tree stops on one (ODB-0445).
puts "cts: building the clock trees"
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/7_cts_tree.rpt

# Read the constraints again: port delays now count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The SerDes inputs are timed from the lane clock pin, so hold repair puts
# the delay that the lane tree's insertion asks for on those inputs.
puts "cts: repairing setup"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
puts "cts: repairing hold"
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10

# Legalize the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage $report

save_stage 7_cts
