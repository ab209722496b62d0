# Extracted timing of the detailed route, for the repair that follows

# A session of its own, because extraction rewrites the wires that it reads
# and drops the router's patches, so its database is never saved.
source flow/setup.tcl
source flow/report_stage.tcl
source flow/extract.tcl
set ::clock_tree_built 1
load_stage $build_dir/9_drt.odb
set_propagated_clock [all_clocks]
extract_corners $build_dir/9_drt
set report $build_dir/reports/9_drt_extracted.rpt
file delete $report
report_slack $report
