# Quick global route of a placed top, for judging floorplans
source flow/setup.tcl
load_stage $build_dir/6_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    set layer [[$tech findRoutingLayer $level] getName]
    set adjustment 0.1
    if {$layer eq "Metal2"} { set adjustment 0.3 } elseif {$layer eq "Metal3"} { set adjustment [expr {[info exists ::env(M3ADJ)] ? $::env(M3ADJ) : 0.5}] }
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
file delete $build_dir/reports/quick_grt_congestion.rpt
global_route -congestion_iterations $::env(ITER) -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/quick_grt_congestion.rpt
write_def $build_dir/quick_grt.def
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
