include = "signoff/glm_top.limits.toml"
design = "designs/glm_top.json"

[files]
synth = "build/glm_top/results/ihp-sg13g2/glm_top/base/1_2_yosys.v"
def = "build/glm_top/refill/10_refill.def"
gds = "build/glm_top/refill/10_refill.gds"

# The kit's density rules are die-level rules, so the top judges them on the whole die, lanes and SRAMs included.
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/glm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glm_top.sdc"]

# The at-speed test's launch and capture, at the functional period and with the functional port budgets
# (specification, Test)
[[mode]]
name = "atspeed"
sdc = ["constraints/glm_top.sdc"]

[[timing.clock]]
name = ["clk"]
modes = ["atspeed"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["apply_*"]
modes = ["atspeed"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["build_*"]
modes = ["atspeed"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["corr_*"]
modes = ["atspeed"]
output_ns = [0.0, 3.3]
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["atspeed"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage glm_reset_sync (specification, Start-up)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.sync_rst_n"]
modes = ["shift"]
reason = "rst_n stays high through scan shift, and a reset released through the same two-stage glm_reset_sync follows shift before functional use (specification, Scan)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.sync_rst_n"]
modes = ["atspeed"]
reason = "rst_n stays high through the at-speed test, whose launch and capture follow a shift, and a reset released through the same two-stage glm_reset_sync follows it before functional use (specification, Test)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow, which also appends segments of the top's flops to the lanes' chains; the RTL ties the top's own scan outputs low"

# Each lane counts with the power of its own sign-off run (the default for a
# hardened block), since its timing views carry no power.

[[macro]]
name = "glm_lane"
lef = "build/glm_lane/abstract/glm_lane.lef"
gds = "build/glm_lane/refill/10_refill.gds"
report = "build/signoff/glm_lane/report.json"
lib = { slow = "build/glm_lane/abstract/glm_lane_slow.lib", typical = "build/glm_lane/abstract/glm_lane_typ.lib", fast = "build/glm_lane/abstract/glm_lane_fast.lib" }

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
