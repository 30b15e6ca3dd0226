include = ["signoff/glm_lane.limits.toml", "signoff/glm_lane.sources.toml"]
design = "designs/glm_lane.json"

[files]
synth = "build/glm_lane/orfs/results/ihp-sg13g2/glm_lane/base/1_2_yosys.v"
def = "build/glm_lane/refill/10_refill.def"
gds = "build/glm_lane/refill/10_refill.gds"

[[mode]]
name = "func"
sdc = ["constraints/glm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glm_lane.sdc"]

# The at-speed test's launch and capture, at the functional period (specification, Test)
[[mode]]
name = "atspeed"
sdc = ["constraints/glm_lane.sdc"]

[[timing.clock]]
name = ["clk"]
modes = ["atspeed"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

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
modes = ["atspeed"]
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

# MEMORY TEST WITH PLANTED FAULTS
# The planted faults need the kit's memory models from inside, which the sign-off bench may not reach, so
# they run in a bench of their own. Its catches count in ordinary runs, not at a release.
[[extra_bench]]
top = "glm_mbist_tb"
files = ["tests/mbist/glm_mbist_tb.sv"]
plusargs = ["+fault0=hist0:stuck +fault1=lut1:stuck +fault2=hist1:transition_a",
            "+fault1=hist1:transition_b +fault2=lut2:transition +fault3=hist0:alias_a",
            "+fault0=hist1:alias_b +fault2=lut0:alias +fault3=hist0:bits_a",
            "+fault0=hist0:bits_b +fault1=lut2:bits +fault3=hist1:words_a",
            "+fault0=lut1:words +fault1=hist0:words_b +fault2=lut0:transition",
            "+sequence=modes +fault1=hist0:stuck +fault3=lut2:bits",
            "+sequence=stops +fault0=hist1:words_b +fault2=lut0:stuck"]
