kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["apply_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
against = "mean"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["build_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
against = "mean"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["corr_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
against = "mean"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_pairs_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_apply_latency_cycles"
max = 11

[[goal]]
figure = "apply_latency_spread"
value = "bench_max_apply_latency_cycles - bench_min_apply_latency_cycles"
max = 0

# Outline at RTL freeze: four lanes at 53% partition utilization, the logic
# band, the west spine and east strip, in a rectangle of about 1:4
[[goal]]
figure = "die_area_um2"
max = 7000000
