# Read after the flow's own Makefile, so that the stage sees the flow's settings of the level.
ECO_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: do-eco do-eco-stream do-eco-inject
do-eco:
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/7_eco.* $(ECO_DIR)/eco_report.txt
	ECO_DIR=$(ECO_DIR) ECO_INPUT=$(ECO_INPUT) ECO_SDC="$(ECO_SDC)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	$(MAKE) -f $(FLOW_HOME)/Makefile -f $(ECO_SCRIPTS)/stage.mk do-eco-stream

# GDS
# The same streaming as the flow's 6_final.gds. The technology file names its LEFs relative to
# the DEF's folder, so it is made anew beside the DEF.
do-eco-stream:
	$(PYTHON_EXE) $(UTILS_DIR)/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH_FILE) \
	  --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_DIR) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/*map)
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_DIR)/7_eco.def \
	  -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	  -rd seal_file="$(SEAL_GDSOAS)" \
	  -rd out_file=$(ECO_DIR)/7_eco.gds \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# SELF-TEST INPUT
do-eco-inject:
	mkdir -p $(ECO_DIR)
	ECO_DIR=$(ECO_DIR) ECO_INPUT=$(ECO_INPUT) ECO_SDC="$(ECO_SDC)" \
	  $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/inject.tcl > $(ECO_DIR)/inject.log 2>&1 || { tail -40 $(ECO_DIR)/inject.log; exit 1; }

# FILL ECO
# The filled layout is extracted at the slow corner with its fill grounded and at the fast corner without it,
# with the platform's rules scaled as for the hand-off views.
.PHONY: do-fill-eco
do-fill-eco:
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/9_fill_eco.* $(ECO_DIR)/fill_eco_report.txt
	python3 $(ECO_SCRIPTS)/../views/corner_rules.py $(RCX_RULES) $(ECO_DIR)/slow.rules $(FILL_ECO_RC_SLOW)
	python3 $(ECO_SCRIPTS)/../views/corner_rules.py $(RCX_RULES) $(ECO_DIR)/fast.rules $(FILL_ECO_RC_FAST)
	DESIGN_ODB=$(FILL_ECO_FILLED) EXTRACTION_RULES=$(ECO_DIR)/slow.rules EXTRACT_FILL=1 DESIGN_SPEF=$(ECO_DIR)/filled_slow.spef \
	  $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/../views/extract.tcl > $(ECO_DIR)/extract_slow.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/extract_slow.log; exit 1; }
	DESIGN_ODB=$(FILL_ECO_FILLED) EXTRACTION_RULES=$(ECO_DIR)/fast.rules EXTRACT_FILL=0 DESIGN_SPEF=$(ECO_DIR)/filled_fast.spef \
	  $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/../views/extract.tcl > $(ECO_DIR)/extract_fast.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/extract_fast.log; exit 1; }
	ECO_DIR=$(ECO_DIR) ECO_INPUT=$(ECO_INPUT) ECO_SDC="$(ECO_SDC)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FILL_ECO_SETUP_FLOOR=$(FILL_ECO_SETUP_FLOOR) FILL_ECO_HOLD_FLOOR=$(FILL_ECO_HOLD_FLOOR) \
	  FILL_ECO_SLOW_SPEF=$(ECO_DIR)/filled_slow.spef FILL_ECO_FAST_SPEF=$(ECO_DIR)/filled_fast.spef \
	  FILL_ECO_SLOW_RULES=$(ECO_DIR)/slow.rules FILL_ECO_FAST_RULES=$(ECO_DIR)/fast.rules \
	  FILL_CONFIG=$(FILL_CONFIG) FILL_LAYERS="$(FILL_LAYERS)" \
	  $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/fill_eco.tcl > $(ECO_DIR)/fill_eco.log 2>&1 || { tail -40 $(ECO_DIR)/fill_eco.log; exit 1; }
