name,figure,value
jte_lane,bench_lane_gbps,10.71
jte_lane,cell_area_um2,463570
jte_lane,core_area_um2,1.11801e+06
jte_lane,die_area_um2,1.14396e+06
jte_lane,excepted_endpoints,188
jte_lane,exceptions,21
jte_lane,hold_slack_ns,0.016183
jte_lane,max_delays_ns,6
jte_lane,period_ns,7.272
jte_lane,power_mw,33.0928
jte_lane,setup_slack_ns,0.068146
jte_lane,synth_cells,23240
jte_lane,timed_endpoints,17623
jte_lane,wire_length_um,1.61895e+06
jte_top,bench_lane_gbps,10.71
jte_top,cell_area_um2,392540
jte_top,core_area_um2,6.27162e+06
jte_top,die_area_um2,6.42728e+06
jte_top,excepted_endpoints,636
jte_top,exceptions,11
jte_top,hold_slack_ns,-0.014911
jte_top,max_delays_ns,6
jte_top,period_ns,7.272
jte_top,power_mw,162.496
jte_top,setup_slack_ns,0.387266
jte_top,synth_cells,15583
jte_top,timed_endpoints,15181
jte_top,wire_length_um,2.24571e+06
