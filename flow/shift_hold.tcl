# Hold repair in scan shift mode

# The stage loads the shift mode's own constraints (SDC names the shift SDC),
# in which one test clock reaches every clock port. Trees that the functional
# mode keeps apart then meet on the scan ports: in lane run 11, the lane
# clock's last scan flop reached scan_out[2] 0.42 ns too early for the
# output's hold at the mean port register arrival. Functional repair in the
# clock tree stage cannot see those paths.
source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage $build_dir/7_cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $build_dir/reports/7_cts_shift.rpt
file delete $report
report_line $report "before shift hold repair"
report_slack $report
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_line $report "after shift hold repair"
report_slack $report

save_stage 7_cts
