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
