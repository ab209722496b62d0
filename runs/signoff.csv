name,figure,value
jte_lane,bench_lane_gbps,10.71
jte_lane,cell_area_um2,432462
jte_lane,core_area_um2,1.05899e+06
jte_lane,die_area_um2,1.08427e+06
jte_lane,excepted_endpoints,188
jte_lane,exceptions,21
jte_lane,hold_slack_ns,0.047809
jte_lane,max_delays_ns,6
jte_lane,period_ns,7.272
jte_lane,power_mw,20.3676
jte_lane,setup_slack_ns,0.233576
jte_lane,synth_cells,19533
jte_lane,timed_endpoints,18269
jte_lane,wire_length_um,1.44604e+06
jte_top,bench_lane_gbps,10.71
jte_top,cell_area_um2,386171
jte_top,core_area_um2,5.61861e+06
jte_top,die_area_um2,5.75776e+06
jte_top,excepted_endpoints,644
jte_top,exceptions,11
jte_top,hold_slack_ns,0.06253
jte_top,max_delays_ns,6
jte_top,period_ns,7.272
jte_top,power_mw,105.743
jte_top,setup_slack_ns,0.55559
jte_top,synth_cells,12778
jte_top,timed_endpoints,15668
jte_top,wire_length_um,2.51532e+06
