include = "signoff/glm_top.limits.toml"
design = "designs/glm_top.json"

[files]
synth = "build/glm_top/results/ihp-sg13g2/glm_top/base/1_2_yosys.v"
def = "build/glm_top/eco/7_eco.def"
gds = "build/glm_top/eco/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/glm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glm_top.sdc"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; the RTL ties the top's own scan outputs low"

# Each lane counts with the power of its own sign-off run (the default for a
# hardened block), since its timing views carry no power.

[[macro]]
name = "glm_lane"
lef = "build/glm_lane/abstract/glm_lane.lef"
gds = "build/glm_lane/eco/7_eco.gds"
report = "build/signoff/glm_lane/report.json"
lib = { slow = "build/glm_lane/abstract/glm_lane_slow.lib", typical = "build/glm_lane/abstract/glm_lane_typ.lib", fast = "build/glm_lane/abstract/glm_lane_fast.lib" }

# The kit's memories, black boxes at this level and inside the lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
