include = "signoff/glm_top.limits.toml"
design = "designs/glm_top.json"

[files]
synth = "build/glm_top/results/ihp-sg13g2/glm_top/base/1_2_yosys.v"
def = "build/glm_top/results/ihp-sg13g2/glm_top/base/6_final.def"
gds = "build/glm_top/results/ihp-sg13g2/glm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/glm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glm_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; the RTL ties the top's own scan outputs low"

[[macro]]
name = "glm_lane"
lef = "build/glm_lane/abstract/glm_lane.lef"
gds = "build/glm_lane/final/glm_lane.gds"
lib = { slow = "build/glm_lane/abstract/glm_lane_slow.lib", typical = "build/glm_lane/abstract/glm_lane_typ.lib", fast = "build/glm_lane/abstract/glm_lane_fast.lib" }
