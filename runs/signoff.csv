name,figure,value
jte_lane,bench_lane_gbps,10.71
jte_lane,cell_area_um2,465983
jte_lane,core_area_um2,1.11801e+06
jte_lane,die_area_um2,1.14396e+06
jte_lane,excepted_endpoints,188
jte_lane,exceptions,21
jte_lane,hold_slack_ns,0.056405
jte_lane,max_delays_ns,6
jte_lane,period_ns,7.272
jte_lane,power_mw,33.1822
jte_lane,setup_slack_ns,0.16188
jte_lane,synth_cells,23240
jte_lane,timed_endpoints,17627
jte_lane,wire_length_um,1.61928e+06
jte_top,bench_lane_gbps,10.71
jte_top,cell_area_um2,395548
jte_top,core_area_um2,5.9043e+06
jte_top,die_area_um2,6.04772e+06
jte_top,excepted_endpoints,644
jte_top,exceptions,11
jte_top,hold_slack_ns,0.074215
jte_top,max_delays_ns,6
jte_top,period_ns,7.272
jte_top,power_mw,165.417
jte_top,setup_slack_ns,0.523643
jte_top,synth_cells,15588
jte_top,timed_endpoints,15210
jte_top,wire_length_um,2.51225e+06
