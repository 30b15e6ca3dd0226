name,figure,value
glm_lane,bench_apply_latency_cycles,10
glm_lane,bench_pairs_per_cycle,4
glm_lane,bench_pixels_per_cycle,4
glm_lane,cell_area_um2,275322
glm_lane,core_area_um2,1.29952e+06
glm_lane,die_area_um2,1.33897e+06
glm_lane,excepted_endpoints,0
glm_lane,exceptions,2
glm_lane,hold_slack_ns,0.023703
glm_lane,period_ns,8.333
glm_lane,power_mw,20.0786
glm_lane,setup_slack_ns,0.285973
glm_lane,synth_cells,12034
glm_lane,timed_endpoints,12833
glm_lane,wire_length_um,965351
glm_top,apply_latency_spread,0
glm_top,bench_apply_latency_cycles,10
glm_top,bench_pairs_per_cycle,4
glm_top,bench_pixels_per_cycle,4
glm_top,cell_area_um2,392046
glm_top,core_area_um2,6.42846e+06
glm_top,die_area_um2,6.99007e+06
glm_top,excepted_endpoints,8
glm_top,exceptions,4
glm_top,hold_slack_ns,0.092317
glm_top,max_delays_ns,8.333
glm_top,period_ns,8.333
glm_top,power_mw,91.7319
glm_top,setup_slack_ns,0.924253
glm_top,synth_cells,10951
glm_top,timed_endpoints,25294
glm_top,wire_length_um,1.4079e+06
