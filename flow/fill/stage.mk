# Read after the flow's own Makefile, so that the stage sees the flow's settings of the level.
FILL_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FILL_NAME ?= 8_fill

.PHONY: do-fill do-fill-stream
do-fill:
	mkdir -p $(FILL_DIR)
	rm -f $(FILL_DIR)/$(FILL_NAME).* $(FILL_DIR)/$(FILL_NAME)_metal.gds $(FILL_DIR)/fill_report.txt
	FILL_DIR=$(FILL_DIR) FILL_NAME=$(FILL_NAME) FILL_INPUT=$(FILL_INPUT) FILL_LAYERS="$(FILL_LAYERS)" \
	  $(OPENROAD_CMD) -no_splash $(FILL_SCRIPTS)/fill.tcl > $(FILL_DIR)/fill.log 2>&1 || { tail -40 $(FILL_DIR)/fill.log; exit 1; }
	cmp $(FILL_DIR)/$(FILL_NAME).v $(basename $(FILL_INPUT)).v
	$(MAKE) -f $(FLOW_HOME)/Makefile -f $(FILL_SCRIPTS)/stage.mk do-fill-stream

# GDS
# The metal fill streams from the DEF as in the flow's own GDS, and the Activ and GatPoly fill is then drawn
# into the same top cell by the kit's generator.
do-fill-stream:
	$(PYTHON_EXE) $(UTILS_DIR)/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH_FILE) \
	  --output $(FILL_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FILL_DIR) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/*map)
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(FILL_DIR)/$(FILL_NAME).def \
	  -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	  -rd seal_file="$(SEAL_GDSOAS)" \
	  -rd out_file=$(FILL_DIR)/$(FILL_NAME)_metal.gds \
	  -rd tech_file=$(FILL_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(FILL_DIR)/gds.log 2>&1 || { tail -20 $(FILL_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) $(FILL_SCRIPTS)/front_end_fill.py --gds $(FILL_DIR)/$(FILL_NAME)_metal.gds --top $(DESIGN_NAME) \
	  --work $(FILL_DIR)/front_end --out $(FILL_DIR)/$(FILL_NAME).gds > $(FILL_DIR)/front_end.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/front_end.log; exit 1; }
	tail -n 4 $(FILL_DIR)/front_end.log
