.PHONY: top-synth top-floorplan top-place top-early top-ci floorplan-check floorplan-check-lane floorplan-check-top \
  floorplan-check-fails clean-top

# TOP
TOP_BUILD = $(BUILD)/glm_top
TOP_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/,glm_pkg.sv glm_clock_gate.sv glm_reset_sync.sv glm_config.sv \
  glm_stream_in.sv glm_curve_collect.sv glm_lut_expand.sv glm_stream_out.sv glm_top.sv)
TOP_SDC = $(PROJECT_DIR)/constraints/glm_top.sdc
TOP_CONFIG = $(PROJECT_DIR)/flow/glm_top/config.mk
TOP_DONT_USE = $(shell sed -n '/^export DONT_USE_CELLS/,/^$$/p' $(TOP_CONFIG) | tr -d '\\' | sed 's/.*=//')
TOP_NETLIST = $(TOP_BUILD)/synth/glm_top.v
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/glm_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_VIEWS=$(LANE_ABSTRACT)

# The lanes are black boxes of the top, known by their views alone.
LANE_VIEW_LEF = $(LANE_ABSTRACT)/glm_lane.lef
LANE_VIEW_SLOW = $(LANE_ABSTRACT)/glm_lane_slow.lib
LANE_VIEW_FAST = $(LANE_ABSTRACT)/glm_lane_fast.lib
TOP_SLOW_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEW_SLOW)
TOP_FAST_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEW_FAST)
TOP_KIT_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)" \
  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl

$(TOP_BUILD)/stamps/synth.sum: STAMP_FILES = $(TOP_RTL) $(TOP_SDC) $(LANE_VIEW_SLOW) tools/synth.tcl tools/tools.mk $(TOP_CONFIG)
$(TOP_BUILD)/stamps/synth.sum: STAMP_TEXT = $(TOP_RTL)
$(TOP_BUILD)/stamps/synth.sum: FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/flow.sum: STAMP_FILES = $(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEW_LEF) $(LANE_VIEW_SLOW) \
  $(LANE_VIEW_FAST) $(wildcard flow/glm_top/*) $(wildcard flow/common/*) tools/tools.mk
$(TOP_BUILD)/stamps/flow.sum: FORCE $(TOP_NETLIST)
	$(update_stamp)

top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth.sum
	$(call synthesize,glm_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_SLOW_LIBS),$(TOP_DONT_USE))
	flow/common/cell_counts.py $@ $(TOP_SLOW_LIBS) | tee $(TOP_BUILD)/synth/cell_counts.txt

top-floorplan: $(TOP_BUILD)/glm_top_floorplan.def
$(TOP_BUILD)/glm_top_floorplan.def: $(TOP_BUILD)/stamps/flow.sum
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports
	$(TOP_ORFS) do-yosys
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) do-floorplan
	DESIGN_ODB=$(TOP_RESULTS)/2_floorplan.odb DESIGN_DEF=$@ $(PNR) flow/common/write_def.tcl

top-place: $(TOP_BUILD)/glm_top_place.def
$(TOP_BUILD)/glm_top_place.def: $(TOP_BUILD)/glm_top_floorplan.def
	$(TOP_ORFS) do-place
	DESIGN_ODB=$(TOP_RESULTS)/3_place.odb DESIGN_DEF=$@ $(PNR) flow/common/write_def.tcl
	$(TOP_KIT_ENV) DESIGN_ODB=$(TOP_RESULTS)/3_place.odb DESIGN_SDC=$(TOP_RESULTS)/3_place.sdc \
	  $(PNR) flow/common/report_timing.tcl > $(TOP_BUILD)/glm_top_place_timing.txt
	IMAGE_LEFS="$(TECH_LEF) $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)" IMAGE_DEF=$@ \
	  IMAGE_WIDTH=400 IMAGE_PNG=$(PROJECT_DIR)/runs/glm_top_place.png $(VIEW) flow/glm_top/image.tcl

# The early sign-off check reads the placed top, whose scan ports are all in use by then.
top-early: $(TOP_BUILD)/glm_top_place.def
	signoff run signoff/glm_top.toml --early $<

# FLOORPLAN TARGETS
# The check reads the placed DEF of each level with the settings of its flow.
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
  MACRO_PLACE_HALO="$(shell sed -n 's/^export MACRO_PLACE_HALO = //p' $(4))" \
  PLACE_DENSITY=$(shell sed -n 's/^export PLACE_DENSITY = //p' $(4)) \
  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(4)) \
  $(VIEWER) -no_init -no_splash -exit flow/check_floorplan.tcl

TOP_CHECK_LEFS = $(TECH_LEF) $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)

floorplan-check: floorplan-check-lane floorplan-check-top

floorplan-check-lane: $(LANE_BUILD)/glm_lane_place.def
	$(call floorplan_check,glm_lane,$<,$(TECH_LEF) $(CELL_LEFS),$(LANE_CONFIG))

floorplan-check-top: $(TOP_BUILD)/glm_top_place.def
	$(call floorplan_check,glm_top,$<,$(TOP_CHECK_LEFS),$(TOP_CONFIG))

# One port moved to the wrong edge must fail the check.
floorplan-check-fails: $(TOP_BUILD)/glm_top_place.def
	! CHECK_MOVE_PIN=corr_tvalid $(call floorplan_check,glm_top,$<,$(TOP_CHECK_LEFS),$(TOP_CONFIG))

# The top needs the lane's views, so its own run follows the lane's abstract.
top-ci: floorplan-check-top floorplan-check-fails top-early

ci:: floorplan-check-lane

clean-top:
	rm -rf $(TOP_BUILD)
