# Extracted timing of a routed database (ECO_INPUT), for the repair that follows

# A session of its own, because extraction rewrites the wires that it reads
# and drops the router's patches, so its database is never saved.
source flow/setup.tcl
source flow/report_stage.tcl
source flow/extract.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
load_stage $build_dir/$input.odb
set_propagated_clock [all_clocks]
extract_corners $build_dir/$input
# Read the constraints again: the port budgets count from the mean register
# arrival, which the SDC finds when it is read. Read before the parasitics, it
# named a register 0.26 ns later than the extracted mean, and the flow passed
# output paths of lane run 14 that sign-off failed by 0.160 ns.
read_timing_constraints
set_propagated_clock [all_clocks]
set report $build_dir/reports/${input}_extracted.rpt
file delete $report
report_slack $report
