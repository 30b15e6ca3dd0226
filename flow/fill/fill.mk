# FILL
# Decoupling cells in place of fillers, metal fill by the flow's fill command with the kit's rules, and Activ and
# GatPoly fill by the kit's generator. The stage runs on the database of each level's ECO stage, and again (refill)
# on the database of its fill ECO, which repairs on the parasitics of the first. The refilled layout is the one that
# sign-off, the views and the top read. Any later ECO must run this stage again.
.PHONY: lane-fill top-fill lane-refill top-refill
FILL_SCRIPTS = $(PROJECT_DIR)/flow/fill
FILL_STAGE_FILES = $(addprefix $(FILL_SCRIPTS)/,fill.mk stage.mk fill.tcl metal_fill.tcl ground_fill.tcl front_end_fill.py)
FILL_THREADS = 4
FILL_ARGS = -f $(FILL_SCRIPTS)/stage.mk NUM_CORES=$(FILL_THREADS)
# The lane draws no TopMetal2, which the top owns over the lanes too.
LANE_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
TOP_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
# The lane's fill keeps 1.0 um from other metal on Metal1 and Metal3 to Metal5, and 0.6 um on Metal2. At 0.6 um on
# every layer the grounded fill took 0.56 ns from the path into u_scan.pair_sum, which then missed setup, and at
# 1.0 um on Metal2 too the whole die's Metal2 density fell to 33%. The top's fill keeps 0.6 um, and on Metal2 and Metal3
# the kit's least spacing of 0.42 um, which lifts those two layers above 35% on the whole die.
LANE_FILL_RULES = $(FILL_SCRIPTS)/lane_rules.json
TOP_FILL_RULES = $(FILL_SCRIPTS)/top_rules.json

# LANE
$(LANE_FILL)/stamps/fill.sum: private STAMP_FILES = $(LANE_ECO)/7_eco.odb $(LANE_CONFIG) $(LANE_FILL_RULES) $(FILL_STAGE_FILES) \
  tools/tools.mk
$(LANE_FILL)/stamps/fill.sum: private STAMP_TEXT = $(LANE_FILL_LAYERS)
$(LANE_FILL)/stamps/fill.sum: FORCE $(LANE_ECO)/7_eco.gds
	$(update_stamp)

lane-fill: $(LANE_FILL)/8_fill.gds
$(LANE_FILL)/8_fill.gds: $(LANE_FILL)/stamps/fill.sum
	$(LANE_ORFS) $(FILL_ARGS) FILL_DIR=$(LANE_FILL) FILL_INPUT=$(LANE_ECO)/7_eco.odb FILL_CONFIG=$(LANE_FILL_RULES) \
	  FILL_LAYERS="$(LANE_FILL_LAYERS)" FILL_NAME=8_fill do-fill
	cat $(LANE_FILL)/fill_report.txt
$(LANE_FILL)/8_fill.odb $(LANE_FILL)/8_fill.def $(LANE_FILL)/8_fill.v $(LANE_FILL)/8_fill.spef: $(LANE_FILL)/8_fill.gds

LANE_REFILL = $(LANE_BUILD)/refill

$(LANE_REFILL)/stamps/fill.sum: private STAMP_FILES = $(LANE_FILL_ECO)/9_fill_eco.odb $(LANE_CONFIG) $(LANE_FILL_RULES) \
  $(FILL_STAGE_FILES) tools/tools.mk
$(LANE_REFILL)/stamps/fill.sum: private STAMP_TEXT = $(LANE_FILL_LAYERS)
$(LANE_REFILL)/stamps/fill.sum: FORCE $(LANE_FILL_ECO)/9_fill_eco.odb
	$(update_stamp)

lane-refill: $(LANE_REFILL)/10_refill.gds
$(LANE_REFILL)/10_refill.gds: $(LANE_REFILL)/stamps/fill.sum
	$(LANE_ORFS) $(FILL_ARGS) FILL_DIR=$(LANE_REFILL) FILL_INPUT=$(LANE_FILL_ECO)/9_fill_eco.odb FILL_CONFIG=$(LANE_FILL_RULES) \
	  FILL_LAYERS="$(LANE_FILL_LAYERS)" FILL_NAME=10_refill do-fill
	cat $(LANE_REFILL)/fill_report.txt
$(LANE_REFILL)/10_refill.odb $(LANE_REFILL)/10_refill.def $(LANE_REFILL)/10_refill.v $(LANE_REFILL)/10_refill.spef \
  $(LANE_REFILL)/fill_report.txt: $(LANE_REFILL)/10_refill.gds

# TOP
TOP_FILL = $(TOP_BUILD)/fill

$(TOP_FILL)/stamps/fill.sum: private STAMP_FILES = $(TOP_ECO)/7_eco.odb $(TOP_CONFIG) $(TOP_FILL_RULES) $(FILL_STAGE_FILES) \
  tools/tools.mk
$(TOP_FILL)/stamps/fill.sum: private STAMP_TEXT = $(TOP_FILL_LAYERS) $(LANE_GDS_ARGS)
$(TOP_FILL)/stamps/fill.sum: FORCE $(TOP_ECO)/7_eco.gds
	$(update_stamp)

top-fill: $(TOP_FILL)/8_fill.gds
$(TOP_FILL)/8_fill.gds: $(TOP_FILL)/stamps/fill.sum
	$(TOP_ORFS) $(FILL_ARGS) FILL_DIR=$(TOP_FILL) FILL_INPUT=$(TOP_ECO)/7_eco.odb FILL_CONFIG=$(TOP_FILL_RULES) \
	  FILL_LAYERS="$(TOP_FILL_LAYERS)" FILL_NAME=8_fill do-fill
	cat $(TOP_FILL)/fill_report.txt
$(TOP_FILL)/8_fill.odb $(TOP_FILL)/8_fill.def $(TOP_FILL)/8_fill.v $(TOP_FILL)/8_fill.spef: $(TOP_FILL)/8_fill.gds

TOP_REFILL = $(TOP_BUILD)/refill

$(TOP_REFILL)/stamps/fill.sum: private STAMP_FILES = $(TOP_FILL_ECO)/9_fill_eco.odb $(TOP_CONFIG) $(TOP_FILL_RULES) \
  $(wildcard $(PROJECT_DIR)/$(LANE_GDS)) $(FILL_STAGE_FILES) tools/tools.mk
$(TOP_REFILL)/stamps/fill.sum: private STAMP_TEXT = $(TOP_FILL_LAYERS) $(LANE_GDS_ARGS)
$(TOP_REFILL)/stamps/fill.sum: FORCE $(TOP_FILL_ECO)/9_fill_eco.odb
	$(update_stamp)

top-refill: $(TOP_REFILL)/10_refill.gds
$(TOP_REFILL)/10_refill.gds: $(TOP_REFILL)/stamps/fill.sum
	$(TOP_ORFS) $(FILL_ARGS) FILL_DIR=$(TOP_REFILL) FILL_INPUT=$(TOP_FILL_ECO)/9_fill_eco.odb FILL_CONFIG=$(TOP_FILL_RULES) \
	  FILL_LAYERS="$(TOP_FILL_LAYERS)" FILL_NAME=10_refill do-fill
	cat $(TOP_REFILL)/fill_report.txt
$(TOP_REFILL)/10_refill.odb $(TOP_REFILL)/10_refill.def $(TOP_REFILL)/10_refill.v $(TOP_REFILL)/10_refill.spef \
  $(TOP_REFILL)/fill_report.txt: $(TOP_REFILL)/10_refill.gds
