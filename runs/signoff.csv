name,figure,value
jte_lane,bench_lane_gbps,10.71
jte_lane,cell_area_um2,430044
jte_lane,core_area_um2,1.05572e+06
jte_lane,die_area_um2,1.08096e+06
jte_lane,excepted_endpoints,194
jte_lane,exceptions,23
jte_lane,hold_slack_ns,0.03038
jte_lane,max_delays_ns,6
jte_lane,period_ns,7.272
jte_lane,power_mw,20.2987
jte_lane,setup_slack_ns,0.606399
jte_lane,synth_cells,19471
jte_lane,timed_endpoints,18276
jte_lane,wire_length_um,1.4499e+06
jte_top,bench_lane_gbps,10.71
jte_top,cell_area_um2,387438
jte_top,core_area_um2,5.605e+06
jte_top,die_area_um2,5.74395e+06
jte_top,excepted_endpoints,644
jte_top,exceptions,11
jte_top,hold_slack_ns,0.058912
jte_top,max_delays_ns,6
jte_top,period_ns,7.272
jte_top,power_mw,106.547
jte_top,setup_slack_ns,0.4046
jte_top,synth_cells,12842
jte_top,timed_endpoints,15652
jte_top,wire_length_um,2.47032e+06
