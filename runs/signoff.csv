name,figure,value
glm_lane,bench_apply_latency_cycles,10
glm_lane,bench_pairs_per_cycle,4
glm_lane,bench_pixels_per_cycle,4
glm_lane,cell_area_um2,239920
glm_lane,core_area_um2,1.29705e+06
glm_lane,die_area_um2,1.3362e+06
glm_lane,excepted_endpoints,0
glm_lane,exceptions,2
glm_lane,hold_slack_ns,0.0505
glm_lane,period_ns,8.333
glm_lane,power_mw,19.139
glm_lane,setup_slack_ns,0.746433
glm_lane,synth_cells,10421
glm_lane,timed_endpoints,9323
glm_lane,wire_length_um,739408
