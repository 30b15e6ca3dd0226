# ECO
# A round of repair on the routed database of each level, after its final stage.
.PHONY: lane-eco top-eco eco-selftest
ECO_SCRIPTS = $(PROJECT_DIR)/flow/eco
ECO_STAGE_FILES = $(addprefix $(ECO_SCRIPTS)/,eco.mk stage.mk load.tcl reroute.tcl eco.tcl)
ECO_THREADS = 4
# The hold margin covers the gap between the stage's extraction and sign-off's, 27 ps at the lane's fast corner.
ECO_SETUP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.03
ECO_ARGS = -f $(ECO_SCRIPTS)/stage.mk NUM_CORES=$(ECO_THREADS) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# LANE
LANE_ECO = $(LANE_BUILD)/eco

$(LANE_ECO)/stamps/eco.sum: private STAMP_FILES = $(LANE_RESULTS)/6_final.odb $(LANE_SDC) $(LANE_CONFIG) \
  $(ECO_STAGE_FILES) tools/tools.mk
$(LANE_ECO)/stamps/eco.sum: private STAMP_TEXT = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SIGNOFF_MODE)
$(LANE_ECO)/stamps/eco.sum: FORCE $(LANE_RESULTS)/6_final.gds
	$(update_stamp)

lane-eco: $(LANE_ECO)/7_eco.gds
$(LANE_ECO)/7_eco.gds: $(LANE_ECO)/stamps/eco.sum
	$(LANE_ORFS) $(ECO_ARGS) ECO_DIR=$(LANE_ECO) ECO_INPUT=$(LANE_RESULTS)/6_final.odb ECO_SDC=$(LANE_SDC) do-eco
	tail -n 2 $(LANE_ECO)/eco_report.txt
$(LANE_ECO)/7_eco.odb $(LANE_ECO)/7_eco.def $(LANE_ECO)/7_eco.v $(LANE_ECO)/eco_report.txt: $(LANE_ECO)/7_eco.gds

# TOP
# The top's GDS takes in the lane's as the top's own stream does.
TOP_ECO = $(TOP_BUILD)/eco

$(TOP_ECO)/stamps/eco.sum: private STAMP_FILES = $(TOP_RESULTS)/6_final.odb $(TOP_SDC) $(TOP_CONFIG) $(LANE_VIEW_LEF) \
  $(LANE_VIEW_SLOW) $(LANE_VIEW_FAST) $(wildcard $(PROJECT_DIR)/$(LANE_GDS)) $(ECO_STAGE_FILES) tools/tools.mk
$(TOP_ECO)/stamps/eco.sum: private STAMP_TEXT = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SIGNOFF_MODE) $(LANE_GDS_ARGS)
$(TOP_ECO)/stamps/eco.sum: FORCE $(TOP_RESULTS)/6_final.gds
	$(update_stamp)

top-eco: $(TOP_ECO)/7_eco.gds
$(TOP_ECO)/7_eco.gds: $(TOP_ECO)/stamps/eco.sum
	$(TOP_ORFS) $(ECO_ARGS) ECO_DIR=$(TOP_ECO) ECO_INPUT=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_SDC) do-eco
	tail -n 2 $(TOP_ECO)/eco_report.txt
$(TOP_ECO)/7_eco.odb $(TOP_ECO)/7_eco.def $(TOP_ECO)/7_eco.v $(TOP_ECO)/eco_report.txt: $(TOP_ECO)/7_eco.gds

# SELF-TEST
# The lane with the drivers on its worst late paths weakened, timed with tighter hold and slew
# limits. The stage must find the misses and close them, and a pass over its own output must
# find none, which the report check must then refuse.
ECO_SELFTEST = $(BUILD)/eco_selftest
ECO_SELFTEST_SDC = $(LANE_SDC) $(ECO_SCRIPTS)/selftest.sdc

eco-selftest:
	rm -rf $(ECO_SELFTEST)
	$(LANE_ORFS) $(ECO_ARGS) ECO_DIR=$(ECO_SELFTEST)/injected ECO_INPUT=$(LANE_RESULTS)/6_final.odb \
	  ECO_SDC=$(LANE_SDC) do-eco-inject
	$(LANE_ORFS) $(ECO_ARGS) ECO_DIR=$(ECO_SELFTEST)/repair ECO_INPUT=$(ECO_SELFTEST)/injected/injected.odb \
	  ECO_SDC="$(ECO_SELFTEST_SDC)" do-eco
	$(LANE_ORFS) $(ECO_ARGS) ECO_DIR=$(ECO_SELFTEST)/recheck ECO_INPUT=$(ECO_SELFTEST)/repair/7_eco.odb \
	  ECO_SDC="$(ECO_SELFTEST_SDC)" do-eco
	$(ECO_SCRIPTS)/check_report.py $(ECO_SELFTEST)/repair/eco_report.txt
	! $(ECO_SCRIPTS)/check_report.py $(ECO_SELFTEST)/recheck/eco_report.txt
