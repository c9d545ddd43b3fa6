name,figure,value
rsu,bench_cycles_per_point,1097
rsu,bench_lanes,1
rsu,cell_area_um2,3950.96
rsu,core_area_um2,171327
rsu,die_area_um2,171563
rsu,excepted_endpoints,794
rsu,exceptions,9
rsu,hold_slack_ns,0.006264
rsu,lane_cycles_per_point,1097
rsu,max_delays_ns,26.818
rsu,period_ns,0.909
rsu,power_mw,184.359
rsu,setup_slack_ns,0.057224
rsu,synth_cells,11341
rsu,timed_endpoints,27414
rsu,wire_length_um,343669
rsu_eco,bench_cycles_per_point,1097
rsu_eco,bench_lanes,1
rsu_eco,cell_area_um2,3860.43
rsu_eco,core_area_um2,171327
rsu_eco,die_area_um2,171563
rsu_eco,excepted_endpoints,794
rsu_eco,exceptions,9
rsu_eco,hold_slack_ns,0.00337
rsu_eco,lane_cycles_per_point,1097
rsu_eco,max_delays_ns,26.818
rsu_eco,period_ns,0.909
rsu_eco,power_mw,182.741
rsu_eco,setup_slack_ns,0.054552
rsu_eco,synth_cells,11359
rsu_eco,timed_endpoints,27414
rsu_eco,wire_length_um,337579
rsu_slice,bench_cycles_per_point,1097
rsu_slice,bench_lanes,1
rsu_slice,cell_area_um2,16040.5
rsu_slice,core_area_um2,38206.7
rsu_slice,die_area_um2,38206.7
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,2
rsu_slice,hold_slack_ns,0.007845
rsu_slice,period_ns,0.909
rsu_slice,power_mw,43.6314
rsu_slice,setup_slack_ns,0.020909
rsu_slice,synth_cells,80991
rsu_slice,timed_endpoints,88918
rsu_slice,wire_length_um,783276
