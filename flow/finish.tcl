# Fill, final database and extracted timing

source flow/setup.tcl
source flow/report_stage.tcl
source flow/extract.tcl
set ::clock_tree_built 1
load_stage $build_dir/9_eco.odb
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fill cells only, because the kit's decap cells break Metal1
# spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract as sign-off does
extract_corners $build_dir/final
# Read the constraints again: the port budgets count from the mean register
# arrival, which the SDC finds when it is read. Read before the parasitics, it
# named a register 0.26 ns later than the extracted mean, and the flow passed
# output paths of lane run 14 that sign-off failed by 0.160 ns.
read_timing_constraints
set_propagated_clock [all_clocks]

report_stage $build_dir/reports/final.rpt

if {$design eq "jte_top"} {
    source flow/report_lane.tcl
    report_lane_arrivals $build_dir/reports/final.rpt
}
