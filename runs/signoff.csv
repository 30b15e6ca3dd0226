name,figure,value
glm_lane,bench_apply_latency_cycles,10
glm_lane,bench_pairs_per_cycle,4
glm_lane,bench_pixels_per_cycle,4
glm_lane,cell_area_um2,240421
glm_lane,core_area_um2,1.29705e+06
glm_lane,die_area_um2,1.3362e+06
glm_lane,excepted_endpoints,0
glm_lane,exceptions,2
glm_lane,hold_slack_ns,0.04924
glm_lane,period_ns,8.333
glm_lane,power_mw,19.0049
glm_lane,setup_slack_ns,0.7249
glm_lane,synth_cells,10460
glm_lane,timed_endpoints,9323
glm_lane,wire_length_um,747663
glm_top,apply_latency_spread,0
glm_top,bench_apply_latency_cycles,10
glm_top,bench_pairs_per_cycle,4
glm_top,bench_pixels_per_cycle,4
glm_top,cell_area_um2,392241
glm_top,core_area_um2,6.25424e+06
glm_top,die_area_um2,6.78823e+06
glm_top,excepted_endpoints,8
glm_top,exceptions,4
glm_top,hold_slack_ns,0.076298
glm_top,max_delays_ns,8.333
glm_top,period_ns,8.333
glm_top,power_mw,86.5445
glm_top,setup_slack_ns,1.05015
glm_top,synth_cells,10941
glm_top,timed_endpoints,20524
glm_top,wire_length_um,1.33502e+06
