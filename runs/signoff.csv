name,figure,value
rsu,bench_cycles_per_point,556
rsu,bench_lanes,2
rsu,cell_area_um2,4027.81
rsu,core_area_um2,175386
rsu,die_area_um2,175628
rsu,excepted_endpoints,774
rsu,exceptions,9
rsu,hold_slack_ns,0.007469
rsu,lane_cycles_per_point,1112
rsu,max_delays_ns,26.818
rsu,period_ns,0.909
rsu,power_mw,436.364
rsu,setup_slack_ns,0.059244
rsu,synth_cells,15239
rsu,timed_endpoints,27318
rsu,wire_length_um,375041
rsu_slice,bench_cycles_per_point,556
rsu_slice,bench_lanes,2
rsu_slice,cell_area_um2,16834.5
rsu_slice,core_area_um2,39159.9
rsu_slice,die_area_um2,39159.9
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,2
rsu_slice,hold_slack_ns,0.006835
rsu_slice,period_ns,0.909
rsu_slice,power_mw,104.884
rsu_slice,setup_slack_ns,0.045827
rsu_slice,synth_cells,98720
rsu_slice,timed_endpoints,87068
rsu_slice,wire_length_um,865268
