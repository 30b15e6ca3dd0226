# ECO
# A round of repair on the routed database of each level, after its final stage.
.PHONY: lane-eco top-eco lane-fill-eco top-fill-eco eco-selftest fill-eco-selftest
ECO_SCRIPTS = $(PROJECT_DIR)/flow/eco
ECO_STAGE_FILES = $(addprefix $(ECO_SCRIPTS)/,eco.mk stage.mk load.tcl reroute.tcl checks.tcl eco.tcl)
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

# FILL ECO
# A second repair on each level's ECO database, timed on the parasitics of its filled layout: setup at the slow
# corner with the fill grounded and hold at the fast corner without fill, the two bounds of floating fill. The fill
# stage then runs again on its output (refill). A slack under the floor counts as a miss. The floors leave room for
# the refill, whose fill follows the rerouted wires.
# The hold floor of 0.045 ns covers the ECO stage's 0.03 ns and the 11 ps by which sign-off's fast corner sat below
# this extraction on release 1.3's lane (+0.024 against +0.035 ns).
FILL_ECO_SETUP_FLOOR = 0.20
FILL_ECO_HOLD_FLOOR = 0.045
FILL_ECO_SETUP_MARGIN = 0.25
FILL_ECO_HOLD_MARGIN = 0.055
FILL_ECO_FILES = $(ECO_STAGE_FILES) $(ECO_SCRIPTS)/fill_eco.tcl $(addprefix $(PROJECT_DIR)/flow/,fill/metal_fill.tcl \
  fill/ground_fill.tcl views/extract.tcl views/corner_rules.py)
FILL_ECO_TEXT = $(FILL_ECO_SETUP_FLOOR) $(FILL_ECO_HOLD_FLOOR) $(FILL_ECO_SETUP_MARGIN) $(FILL_ECO_HOLD_MARGIN) \
  $(VIEW_RC_slow) $(VIEW_RC_fast) $(SIGNOFF_MODE)
FILL_ECO_ARGS = -f $(ECO_SCRIPTS)/stage.mk NUM_CORES=$(ECO_THREADS) \
  ECO_SETUP_MARGIN=$(FILL_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FILL_ECO_HOLD_MARGIN) \
  FILL_ECO_SETUP_FLOOR=$(FILL_ECO_SETUP_FLOOR) FILL_ECO_HOLD_FLOOR=$(FILL_ECO_HOLD_FLOOR) \
  FILL_ECO_RC_SLOW="$(VIEW_RC_slow)" FILL_ECO_RC_FAST="$(VIEW_RC_fast)"

LANE_FILL_ECO = $(LANE_BUILD)/fill_eco

$(LANE_FILL_ECO)/stamps/fill_eco.sum: private STAMP_FILES = $(LANE_ECO)/7_eco.odb $(LANE_FILL)/8_fill.odb $(LANE_SDC) \
  $(LANE_CONFIG) $(LANE_FILL_RULES) $(FILL_ECO_FILES) tools/tools.mk
$(LANE_FILL_ECO)/stamps/fill_eco.sum: private STAMP_TEXT = $(FILL_ECO_TEXT) $(LANE_FILL_LAYERS)
$(LANE_FILL_ECO)/stamps/fill_eco.sum: FORCE $(LANE_FILL)/8_fill.gds
	$(update_stamp)

lane-fill-eco: $(LANE_FILL_ECO)/9_fill_eco.odb
$(LANE_FILL_ECO)/9_fill_eco.odb: $(LANE_FILL_ECO)/stamps/fill_eco.sum
	$(LANE_ORFS) $(FILL_ECO_ARGS) ECO_DIR=$(LANE_FILL_ECO) ECO_INPUT=$(LANE_ECO)/7_eco.odb ECO_SDC=$(LANE_SDC) \
	  FILL_ECO_FILLED=$(LANE_FILL)/8_fill.odb FILL_CONFIG=$(LANE_FILL_RULES) FILL_LAYERS="$(LANE_FILL_LAYERS)" do-fill-eco
	tail -n 2 $(LANE_FILL_ECO)/fill_eco_report.txt
$(LANE_FILL_ECO)/9_fill_eco.def $(LANE_FILL_ECO)/9_fill_eco.v $(LANE_FILL_ECO)/fill_eco_report.txt: \
  $(LANE_FILL_ECO)/9_fill_eco.odb

TOP_FILL_ECO = $(TOP_BUILD)/fill_eco

$(TOP_FILL_ECO)/stamps/fill_eco.sum: private STAMP_FILES = $(TOP_ECO)/7_eco.odb $(TOP_BUILD)/fill/8_fill.odb $(TOP_SDC) \
  $(TOP_CONFIG) $(TOP_FILL_RULES) $(LANE_VIEW_LEF) $(LANE_VIEW_SLOW) $(LANE_VIEW_FAST) $(FILL_ECO_FILES) tools/tools.mk
$(TOP_FILL_ECO)/stamps/fill_eco.sum: private STAMP_TEXT = $(FILL_ECO_TEXT) $(TOP_FILL_LAYERS)
$(TOP_FILL_ECO)/stamps/fill_eco.sum: FORCE $(TOP_BUILD)/fill/8_fill.gds
	$(update_stamp)

top-fill-eco: $(TOP_FILL_ECO)/9_fill_eco.odb
$(TOP_FILL_ECO)/9_fill_eco.odb: $(TOP_FILL_ECO)/stamps/fill_eco.sum
	$(TOP_ORFS) $(FILL_ECO_ARGS) ECO_DIR=$(TOP_FILL_ECO) ECO_INPUT=$(TOP_ECO)/7_eco.odb ECO_SDC=$(TOP_SDC) \
	  FILL_ECO_FILLED=$(TOP_BUILD)/fill/8_fill.odb FILL_CONFIG=$(TOP_FILL_RULES) FILL_LAYERS="$(TOP_FILL_LAYERS)" do-fill-eco
	tail -n 2 $(TOP_FILL_ECO)/fill_eco_report.txt
$(TOP_FILL_ECO)/9_fill_eco.def $(TOP_FILL_ECO)/9_fill_eco.v $(TOP_FILL_ECO)/fill_eco_report.txt: \
  $(TOP_FILL_ECO)/9_fill_eco.odb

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

# The lane's ECO database with the drivers on its worst late paths weakened, repaired on the parasitics of the
# lane's first fill. The stage must find the misses and close them. On the lane's refilled layout it must find
# nothing, which the report check must then refuse.
FILL_ECO_SELFTEST = $(BUILD)/fill_eco_selftest
FILL_ECO_LANE_ARGS = $(FILL_ECO_ARGS) ECO_SDC=$(LANE_SDC) FILL_CONFIG=$(LANE_FILL_RULES) FILL_LAYERS="$(LANE_FILL_LAYERS)"

fill-eco-selftest:
	ls $(LANE_FILL)/8_fill.odb $(LANE_FILL_ECO)/9_fill_eco.odb $(LANE_BUILD)/refill/10_refill.odb > /dev/null
	rm -rf $(FILL_ECO_SELFTEST)
	$(LANE_ORFS) $(ECO_ARGS) ECO_DIR=$(FILL_ECO_SELFTEST)/injected ECO_INPUT=$(LANE_ECO)/7_eco.odb ECO_SDC=$(LANE_SDC) \
	  do-eco-inject
	$(LANE_ORFS) $(FILL_ECO_LANE_ARGS) ECO_DIR=$(FILL_ECO_SELFTEST)/repair ECO_INPUT=$(FILL_ECO_SELFTEST)/injected/injected.odb \
	  FILL_ECO_FILLED=$(LANE_FILL)/8_fill.odb do-fill-eco
	$(LANE_ORFS) $(FILL_ECO_LANE_ARGS) ECO_DIR=$(FILL_ECO_SELFTEST)/recheck ECO_INPUT=$(LANE_FILL_ECO)/9_fill_eco.odb \
	  FILL_ECO_FILLED=$(LANE_BUILD)/refill/10_refill.odb do-fill-eco
	$(ECO_SCRIPTS)/check_report.py $(FILL_ECO_SELFTEST)/repair/fill_eco_report.txt
	! $(ECO_SCRIPTS)/check_report.py $(FILL_ECO_SELFTEST)/recheck/fill_eco_report.txt
