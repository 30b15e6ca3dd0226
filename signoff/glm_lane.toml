include = ["signoff/glm_lane.limits.toml", "signoff/glm_lane.sources.toml"]
design = "designs/glm_lane.json"

[files]
synth = "build/glm_lane/orfs/results/ihp-sg13g2/glm_lane/base/1_2_yosys.v"
def = "build/glm_lane/eco/7_eco.def"
gds = "build/glm_lane/eco/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/glm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glm_lane.sdc"]

# Lane port budgets, derived in the specification (Timing and sizes)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["bld_ref[0]", "bld_ref[1]", "bld_ref[2]", "bld_test[0]", "bld_test[1]", "bld_test[2]"]
reason = "with 32 reference levels a bin is (ref * 32) >> 8 by test >> 3, so the three low bits of both pixels select nothing (specification, Histogram)"

# The kit's memories, black boxes at this level and inside the lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
