# Fill, final database and extracted timing

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage $build_dir/9_drt.odb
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

# Extract with the kit's rules, scaled for each corner as sign-off does
# (capacitance 12% up at the slow corner, 12% down at the fast one)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
set source [open $build_dir/final.spef]
set spef [read $source]
close $source
foreach {corner_name scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set out [open $build_dir/final_$corner_name.spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $out
    read_spef -corner $corner_name $build_dir/final_$corner_name.spef
}
unset spef

report_stage $build_dir/reports/final.rpt
if {$design eq "jte_top"} {
    source flow/report_lane.tcl
    report_lane_arrivals $build_dir/reports/final.rpt
}
