.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gds top-signoff top-partial top-early top-ci \
  floorplan-check floorplan-check-lane floorplan-check-top floorplan-check-fails clean-top

# TOP
TOP_BUILD = $(BUILD)/glm_top
TOP_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/,glm_pkg.sv glm_clock_gate.sv glm_reset_sync.sv glm_config.sv \
  glm_stream_in.sv glm_curve_collect.sv glm_lut_expand.sv glm_stream_out.sv glm_top.sv)
TOP_SDC = $(PROJECT_DIR)/constraints/glm_top.sdc
TOP_CONFIG = $(PROJECT_DIR)/flow/glm_top/config.mk
TOP_DONT_USE = $(shell sed -n '/^export DONT_USE_CELLS/,/^$$/p' $(TOP_CONFIG) | tr -d '\\' | sed 's/.*=//')
TOP_NETLIST = $(TOP_BUILD)/synth/glm_top.v
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/glm_top/base
# The lane's layout is the one that its own sign-off reads. Until it exists the
# top's GDS holds the lane as an empty cell.
LANE_GDS ?= $(shell sed -n 's/^gds = "\(.*\)"/\1/p' $(PROJECT_DIR)/signoff/glm_lane.toml | head -n 1)
LANE_GDS_ARGS = $(if $(wildcard $(PROJECT_DIR)/$(LANE_GDS)),ADDITIONAL_GDS=$(PROJECT_DIR)/$(LANE_GDS),GDS_ALLOW_EMPTY=glm_lane)
# The lane's stitch leaves its chain lengths, from which the top sizes the segments of its own flops
# that follow each lane chain.
LANE_CHAINS = $(LANE_RESULTS)/scan_chains.txt
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_VIEWS=$(LANE_ABSTRACT) $(LANE_GDS_ARGS) \
  SCAN_LANE_CHAINS=$(LANE_CHAINS)

# The lanes are black boxes of the top, known by their views alone.
LANE_VIEW_LEF = $(LANE_ABSTRACT)/glm_lane.lef
LANE_VIEW_SLOW = $(LANE_ABSTRACT)/glm_lane_slow.lib
LANE_VIEW_FAST = $(LANE_ABSTRACT)/glm_lane_fast.lib
TOP_SLOW_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEW_SLOW)
TOP_FAST_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEW_FAST)
TOP_TYP_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(LANE_ABSTRACT)/glm_lane_typ.lib
TOP_KIT_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)" \
  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl

$(TOP_BUILD)/stamps/synth.sum: STAMP_FILES = $(TOP_RTL) $(TOP_SDC) $(LANE_VIEW_SLOW) tools/synth.tcl tools/tools.mk $(TOP_CONFIG)
$(TOP_BUILD)/stamps/synth.sum: STAMP_TEXT = $(TOP_RTL)
$(TOP_BUILD)/stamps/synth.sum: FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/flow.sum: STAMP_TEXT =
$(TOP_BUILD)/stamps/flow.sum: STAMP_FILES = $(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEW_LEF) $(LANE_VIEW_SLOW) \
  $(LANE_VIEW_FAST) $(LANE_CHAINS) $(wildcard flow/glm_top/*) $(wildcard flow/common/*) tools/tools.mk
$(TOP_BUILD)/stamps/flow.sum: FORCE $(TOP_NETLIST) $(LANE_CHAINS)
	$(update_stamp)

# The top never builds the lane, so a lane placed before its stitch wrote the file stops here.
$(LANE_CHAINS):
	@echo "$@ is missing: the lane's placement (make lane-place) writes it"; exit 1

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

# CLOCK TREE, ROUTING AND FINISH
TOP_CLOCK_ENV = RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl DESIGN_SDC=$(TOP_SDC)
TOP_IMAGE_LEFS = $(TECH_LEF) $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)

# Clock arrivals are read one corner a session.
define top_clock_report
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(TOP_SLOW_LIBS)";; typ) libs="$(TOP_TYP_LIBS)";; fast) libs="$(TOP_FAST_LIBS)";; esac; \
	  LIB_FILES="$$libs" CORNER=$$corner $(TOP_CLOCK_ENV) DESIGN_ODB=$(1) $(2) \
	    $(PNR) flow/glm_top/report_clock.tcl; \
	done > $(3)
endef

top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/glm_top_place.def
	$(TOP_ORFS) do-cts
	$(call top_clock_report,$@,,$(TOP_BUILD)/glm_top_cts_clock.txt)
	$(TOP_KIT_ENV) DESIGN_ODB=$@ DESIGN_SDC=$(TOP_RESULTS)/4_cts.sdc \
	  $(PNR) flow/common/report_timing.tcl > $(TOP_BUILD)/glm_top_cts_timing.txt
	grep -E "^corner|^lane|ports spread" $(TOP_BUILD)/glm_top_cts_clock.txt

top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-grt
	$(TOP_ORFS) do-route

# The final DEF is written before extraction, and the GDS is streamed from it.
top-final: $(TOP_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call top_clock_report,$(TOP_RESULTS)/6_final.odb,DESIGN_SPEF=$(TOP_RESULTS)/6_final.spef,$(TOP_BUILD)/glm_top_final_clock.txt)
	$(TOP_KIT_ENV) DESIGN_ODB=$(TOP_RESULTS)/6_final.odb DESIGN_SDC=$(TOP_RESULTS)/6_final.sdc \
	  DESIGN_SPEF=$(TOP_RESULTS)/6_final.spef $(PNR) flow/common/report_timing.tcl > $(TOP_BUILD)/glm_top_final_timing.txt
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/6_final.def \
	  IMAGE_WIDTH=300 IMAGE_PNG=$(PROJECT_DIR)/runs/glm_top_route.png $(VIEW) flow/glm_top/image.tcl

# A new lane layout only needs the top streamed again.
top-gds:
	$(TOP_ORFS) do-gds

# SIGN-OFF
# The whole run needs the lane's own run for the levels check.
top-signoff: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/glm_top.toml --out $(BUILD)/signoff/glm_top

TOP_PARTIAL_CHECKS = placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
top-partial: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/glm_top.toml --only $(TOP_PARTIAL_CHECKS) --out $(BUILD)/signoff/top_partial

# The early sign-off check reads the placed top, whose scan ports are all in use by then.
top-early: $(TOP_BUILD)/glm_top_place.def
	signoff run signoff/glm_top.toml --early $<

# FLOORPLAN TARGETS
# The check reads the placed DEF of each level with the settings of its flow.
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
  MACRO_PLACE_HALO="$(shell sed -n 's/^export MACRO_PLACE_HALO = //p' $(4))" \
  PLACE_DENSITY=$(shell sed -n 's/^export PLACE_DENSITY = //p' $(4)) \
  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(4)) \
  SCAN_SKIP_INSTANCES="$(shell sed -n 's/^export SCAN_SKIP_INSTANCES = //p' $(4))" \
  $(VIEWER) -no_init -no_splash -exit flow/check_floorplan.tcl

TOP_CHECK_LEFS = $(TECH_LEF) $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)

floorplan-check: floorplan-check-lane floorplan-check-top

floorplan-check-lane: $(LANE_BUILD)/glm_lane_place.def
	$(call floorplan_check,glm_lane,$<,$(TECH_LEF) $(CELL_LEFS),$(LANE_CONFIG))

floorplan-check-top: $(TOP_BUILD)/glm_top_place.def
	$(call floorplan_check,glm_top,$<,$(TOP_CHECK_LEFS),$(TOP_CONFIG))

# One port moved to the wrong edge must fail the check, and so must the die of
# the first outline (1401.60 by 4843.20 um, about 1:3.46).
floorplan-check-fails: $(TOP_BUILD)/glm_top_place.def
	! CHECK_MOVE_PIN=corr_tvalid $(call floorplan_check,glm_top,$<,$(TOP_CHECK_LEFS),$(TOP_CONFIG)) \
	  > $(TOP_BUILD)/check_moved_pin.log
	grep "^FAIL  pins" $(TOP_BUILD)/check_moved_pin.log
	! CHECK_DIE_SIZE="1401.60 4843.20" $(call floorplan_check,glm_top,$<,$(TOP_CHECK_LEFS),$(TOP_CONFIG)) \
	  > $(TOP_BUILD)/check_old_outline.log
	grep "^FAIL  outline" $(TOP_BUILD)/check_old_outline.log

# The top needs the lane's views, so its own run follows the lane's abstract.
top-ci: floorplan-check-top floorplan-check-fails top-early


clean-top:
	rm -rf $(TOP_BUILD)
