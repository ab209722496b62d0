# Detailed placement and placed timing

source flow/setup.tcl
load_stage $build_dir/5_gplace.odb
set report $build_dir/reports/6_place.rpt

# A buffer at each port that switches, so that the partition's port timing
# and load do not depend on the logic behind the pin. Clock ports and ports
# under case analysis are left to the tree and to their constant.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# At the top, the buffers of the ports on the south edge, in front of the
# lanes' SerDes and reset pins, take the rows south of the lanes.

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check every cell on its rails
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report timing at the slow corner, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

proc report_line {report line} {
    puts $line
    set out [open $report a]
    puts $out $line
    close $out
}

# Report worst and total slack per clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -path_group $name]
    set wns [get_property [lindex $worst 0] slack]
    report_line $report [format "clock %-10s WNS %8.3f ns  TNS %10.3f ns  failing %d" \
        $name $wns $tns [llength $paths]]
}

# Report utilization
source flow/utilization.tcl
lassign [core_utilization] utilization area
report_line $report [format "utilization %.1f%% of %.0f um2" $utilization $area]
report_design_area

save_stage 6_place
write_def $build_dir/6_place.def
