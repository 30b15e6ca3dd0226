name,figure,value
glm_lane,bench_apply_latency_cycles,10
glm_lane,bench_pairs_per_cycle,4
glm_lane,bench_pixels_per_cycle,4
glm_lane,cell_area_um2,275370
glm_lane,core_area_um2,1.29952e+06
glm_lane,die_area_um2,1.33897e+06
glm_lane,excepted_endpoints,0
glm_lane,exceptions,4
glm_lane,hold_slack_ns,0.057914
glm_lane,period_ns,8.333
glm_lane,power_mw,20.0792
glm_lane,setup_slack_ns,0.33963
glm_lane,synth_cells,12034
glm_lane,timed_endpoints,17749
glm_lane,wire_length_um,965267
glm_top,apply_latency_spread,0
glm_top,bench_apply_latency_cycles,10
glm_top,bench_pairs_per_cycle,4
glm_top,bench_pixels_per_cycle,4
glm_top,cell_area_um2,401984
glm_top,core_area_um2,6.42846e+06
glm_top,die_area_um2,6.99007e+06
glm_top,excepted_endpoints,12
glm_top,exceptions,6
glm_top,hold_slack_ns,0.059535
glm_top,max_delays_ns,8.333
glm_top,period_ns,8.333
glm_top,power_mw,91.6035
glm_top,setup_slack_ns,0.957399
glm_top,synth_cells,11437
glm_top,timed_endpoints,36338
glm_top,wire_length_um,1.40924e+06
