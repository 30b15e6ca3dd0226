.PHONY: scan-netlist-lane scan-netlist-top scan-shift-lane scan-shift-top scan-selftest reset-x reset-x-top \
  reset-x-selftest scan-ci

# SCAN AND RESET CHECKS
SCAN_BUILD = $(BUILD)/scan
SCAN_THREADS ?= 2
SCAN_SHIFT = $(PROJECT_DIR)/tests/scan/run_scan_shift.py --build $(SCAN_BUILD) --threads $(SCAN_THREADS)
RESET_X = $(PROJECT_DIR)/tests/reset/run_reset_x.py --build $(SCAN_BUILD)/reset

# NETLISTS
# The netlists follow the databases without rebuilding them: run lane-place and top-place first, or the later
# stages with SCAN_STAGE = 7_eco for the routed netlists after the ECO stage, or 9_fill_eco after the fill ECO
# (make signoff does).
SCAN_STAGE ?= 3_place
SCAN_STAGE_DIR = $(if $(filter 7_eco,$(SCAN_STAGE)),eco/,$(if $(filter 9_fill_eco,$(SCAN_STAGE)),fill_eco/))
SCAN_LANE_PLACED = $(if $(SCAN_STAGE_DIR),$(BUILD)/glm_lane/$(SCAN_STAGE_DIR)$(SCAN_STAGE).odb,$(BUILD)/glm_lane/orfs/results/ihp-sg13g2/glm_lane/base/$(SCAN_STAGE).odb)
SCAN_TOP_PLACED = $(if $(SCAN_STAGE_DIR),$(BUILD)/glm_top/$(SCAN_STAGE_DIR)$(SCAN_STAGE).odb,$(BUILD)/glm_top/results/ihp-sg13g2/glm_top/base/$(SCAN_STAGE).odb)
SCAN_LANE_NETLIST = $(SCAN_BUILD)/glm_lane_$(SCAN_STAGE).v
SCAN_TOP_NETLIST = $(SCAN_BUILD)/glm_top_$(SCAN_STAGE).v
SCAN_LANE_LOG = $(BUILD)/glm_lane/orfs/logs/ihp-sg13g2/glm_lane/base/3_1_place_gp_skip_io.log
SCAN_TOP_LOG = $(BUILD)/glm_top/logs/ihp-sg13g2/glm_top/base/3_3_place_gp.log

scan-netlist-lane: $(SCAN_LANE_NETLIST)
$(SCAN_LANE_NETLIST): $(SCAN_LANE_PLACED)
	mkdir -p $(@D)
	DESIGN_ODB=$< DESIGN_NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(SCAN_BUILD)/lane_netlist.log 2>&1

scan-netlist-top: $(SCAN_TOP_NETLIST)
$(SCAN_TOP_NETLIST): $(SCAN_TOP_PLACED)
	mkdir -p $(@D)
	DESIGN_ODB=$< DESIGN_NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(SCAN_BUILD)/top_netlist.log 2>&1

$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST): PNR_THREADS = $(SCAN_THREADS)

# SHIFT
# The expected lengths are the ones that the stitch printed, so a chain of another length fails.
# The top's stitch prints all 20 chains, each lane chain with the segment of top flops after it.
stitched_lengths = $(shell sed -n 's/^scan chain [0-9]*: \([0-9]*\) flops.*/\1/p' $(1) 2>/dev/null | paste -sd, -)
scan_lane_lengths = $(call stitched_lengths,$(SCAN_LANE_LOG))
scan_top_lengths = $(call stitched_lengths,$(SCAN_TOP_LOG))
scan_top_expect = $(if $(scan_top_lengths),--expect $(scan_top_lengths))

scan-shift-lane: $(SCAN_LANE_NETLIST)
	$(SCAN_SHIFT) glm_lane 4 $< $(if $(scan_lane_lengths),--expect $(scan_lane_lengths))

# The top's lanes are simulated from the lane netlist of the same stage.
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(SCAN_SHIFT) glm_top 20 $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(scan_top_expect)

scan-selftest: $(SCAN_LANE_NETLIST)
	$(SCAN_SHIFT) glm_lane 4 $< --selftest $(if $(scan_lane_lengths),--expect $(scan_lane_lengths))

# RESET
reset-x: $(SCAN_LANE_NETLIST)
	$(RESET_X) top_rtl lane_rtl lane_netlist --netlist $<

reset-x-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(RESET_X) top_netlist --top-netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST)

reset-x-selftest: $(SCAN_LANE_NETLIST)
	$(RESET_X) selftest --netlist $<

scan-ci: scan-shift-lane scan-selftest reset-x reset-x-selftest
