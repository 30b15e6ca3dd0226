PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR
FLOW_HOME ?= /opt/orfs/flow
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD = $(PROJECT_DIR)/build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all ci lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract lane-check lane-eq lane-ci clean-lane FORCE
all: lane-place

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so targets follow content, not dates.
define update_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(STAMP_FILES); echo '$(STAMP_TEXT)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# KIT VIEWS
TECH_LEF = $(IHP_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS = $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SLOW_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
KIT_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SLOW_LIB_FILES="$(SLOW_LIBS)" \
  FAST_LIB_FILES="$(FAST_LIBS)" RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl

# LANE
LANE_BUILD = $(BUILD)/glm_lane
LANE_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/,glm_pkg.sv glm_lane.sv glm_hist_fill.sv glm_hist_scan.sv \
  glm_curve_fit.sv glm_apply.sv glm_lut_bank.sv glm_hist_ram.sv glm_lut_ram.sv glm_clock_gate.sv glm_mbist.sv)
LANE_SDC = $(PROJECT_DIR)/constraints/glm_lane.sdc
LANE_CONFIG = $(PROJECT_DIR)/flow/glm_lane/config.mk
LANE_DONT_USE = $(shell sed -n '/^export DONT_USE_CELLS/,/^$$/p' $(LANE_CONFIG) | tr -d '\\' | sed 's/.*=//')
LANE_NETLIST = $(LANE_BUILD)/synth/glm_lane.v
LANE_ORFS_DIR = $(LANE_BUILD)/orfs
LANE_RESULTS = $(LANE_ORFS_DIR)/results/ihp-sg13g2/glm_lane/base
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_ORFS_DIR) SYNTH_NETLIST_FILES=$(LANE_NETLIST)

$(LANE_BUILD)/stamps/synth.sum: STAMP_FILES = $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk $(LANE_CONFIG)
$(LANE_BUILD)/stamps/synth.sum: STAMP_TEXT = $(LANE_RTL)
$(LANE_BUILD)/stamps/synth.sum: FORCE
	$(update_stamp)

$(LANE_BUILD)/stamps/flow.sum: STAMP_TEXT =
$(LANE_BUILD)/stamps/flow.sum: STAMP_FILES = $(LANE_NETLIST) $(LANE_SDC) $(wildcard flow/glm_lane/*) \
  $(wildcard flow/common/*) tools/tools.mk
$(LANE_BUILD)/stamps/flow.sum: FORCE $(LANE_NETLIST)
	$(update_stamp)

lane-synth: $(LANE_NETLIST)
$(LANE_NETLIST): $(LANE_BUILD)/stamps/synth.sum
	$(call synthesize,glm_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_BUILD)/synth,$(SLOW_LIBS),$(LANE_DONT_USE))
	flow/common/cell_counts.py $@ $(SLOW_LIBS) | tee $(LANE_BUILD)/synth/cell_counts.txt

lane-floorplan: $(LANE_BUILD)/glm_lane_floorplan.def
$(LANE_BUILD)/glm_lane_floorplan.def: $(LANE_BUILD)/stamps/flow.sum
	rm -rf $(LANE_ORFS_DIR)
	$(LANE_ORFS) do-yosys
	$(LANE_ORFS) do-1_synth
	$(LANE_ORFS) do-floorplan
	DESIGN_ODB=$(LANE_RESULTS)/2_floorplan.odb DESIGN_DEF=$@ $(PNR) flow/common/write_def.tcl

lane-place: $(LANE_BUILD)/glm_lane_place.def
$(LANE_BUILD)/glm_lane_place.def: $(LANE_BUILD)/glm_lane_floorplan.def
	$(LANE_ORFS) do-place
	DESIGN_ODB=$(LANE_RESULTS)/3_place.odb DESIGN_DEF=$@ $(PNR) flow/common/write_def.tcl
	$(KIT_ENV) DESIGN_ODB=$(LANE_RESULTS)/3_place.odb DESIGN_SDC=$(LANE_RESULTS)/3_place.sdc \
	  $(PNR) flow/common/report_timing.tcl > $(LANE_BUILD)/glm_lane_place_timing.txt
	$(KIT_ENV) DESIGN_DEF=$@ IMAGE=$(PROJECT_DIR)/runs/glm_lane_place.png $(VIEW) flow/common/save_image.tcl

# CLOCK TREE, ROUTING AND FINISH
LANE_SLOW_ENV = LIB_FILES="$(SLOW_LIBS)" CORNER=slow RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl DESIGN_SDC=$(LANE_SDC)

lane-cts: $(LANE_RESULTS)/4_cts.odb
$(LANE_RESULTS)/4_cts.odb: $(LANE_BUILD)/glm_lane_place.def
	$(LANE_ORFS) do-cts
	$(LANE_SLOW_ENV) DESIGN_ODB=$@ $(PNR) flow/common/report_clock.tcl > $(LANE_BUILD)/glm_lane_cts_clock.txt
	$(KIT_ENV) DESIGN_ODB=$@ DESIGN_SDC=$(LANE_RESULTS)/4_cts.sdc \
	  $(PNR) flow/common/report_timing.tcl > $(LANE_BUILD)/glm_lane_cts_timing.txt
	grep -E "^corner|skew over" $(LANE_BUILD)/glm_lane_cts_clock.txt

lane-route: $(LANE_RESULTS)/5_route.odb
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_ORFS) do-route

# The final DEF is written before extraction, and the GDS is streamed from it.
lane-final: $(LANE_RESULTS)/6_final.gds
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds
	$(LANE_SLOW_ENV) DESIGN_ODB=$(LANE_RESULTS)/6_final.odb DESIGN_SPEF=$(LANE_RESULTS)/6_final.spef \
	  $(PNR) flow/common/report_clock.tcl > $(LANE_BUILD)/glm_lane_final_clock.txt
	$(KIT_ENV) DESIGN_ODB=$(LANE_RESULTS)/6_final.odb DESIGN_SDC=$(LANE_RESULTS)/6_final.sdc \
	  DESIGN_SPEF=$(LANE_RESULTS)/6_final.spef $(PNR) flow/common/report_timing.tcl > $(LANE_BUILD)/glm_lane_final_timing.txt
	$(KIT_ENV) DESIGN_DEF=$(LANE_RESULTS)/6_final.def IMAGE=$(PROJECT_DIR)/runs/glm_lane_route.png IMAGE_WIDTH=440 \
	  $(VIEW) flow/common/save_image.tcl
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef: $(LANE_RESULTS)/6_final.gds

# CHECKS
# A reader warning about a name that matches nothing, or an unconstrained endpoint, fails the check in either mode.
lane-check: $(LANE_BUILD)/glm_lane_place.def
	for mode in func shift; do \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" DESIGN_ODB=$(LANE_RESULTS)/3_place.odb DESIGN_SDC=$(LANE_SDC) CHECK_MODE=$$mode \
	    $(PNR) flow/common/check_place.tcl > $(LANE_BUILD)/check_$$mode.log 2>&1 || { cat $(LANE_BUILD)/check_$$mode.log; exit 1; }; \
	  if grep -E "not found|does nothing|unconstrained endpoints|FAULT" $(LANE_BUILD)/check_$$mode.log; then exit 1; fi; \
	  grep -E "macros checked|placement faults" $(LANE_BUILD)/check_$$mode.log; \
	done

lane-eq: $(LANE_BUILD)/glm_lane_place.def
	DESIGN_ODB=$(LANE_RESULTS)/3_place.odb DESIGN_NETLIST=$(LANE_BUILD)/glm_lane_place.v $(PNR) flow/common/write_netlist.tcl
	$(call prove_equal,glm_lane,$(LANE_BUILD)/glm_lane_place.v,$(LANE_BUILD)/eq,$(LANE_BUILD)/synth/stages,$(SLOW_LIBS),$(LANE_RTL))

lane-ci:
	flow/ci_place_lane.sh

# The bench from random start states, and the same on RTL whose gated registers miss reset.
.PHONY: random-start random-start-selftest
random-start:
	tests/random_start/run_random_start.py --build $(BUILD)/random_start

random-start-selftest:
	tests/random_start/run_random_start.py --build $(BUILD)/random_start --selftest

# The CI steps and their order live in one script, which prints a pass count.
ci::
	tests/ci.sh

# VIEWS
# The views come from an SDC without set_driving_cell, which would count the slow driver into every arc.
LANE_ABSTRACT = $(LANE_BUILD)/abstract
TYP_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
# The top is built on the lane after its refill. Each corner's view is timed on its own extraction of the refilled
# layout at the corner's scaled rules, with the fill as the hand-off views take it (VIEW_FILL_CORNER).
LANE_ECO = $(LANE_BUILD)/eco
LANE_FILL = $(LANE_BUILD)/fill
LANE_VIEW_ODB = $(LANE_BUILD)/refill/10_refill.odb
LANE_ABSTRACT_CORNERS = slow typ fast

$(LANE_ABSTRACT)/stamps/abstract.sum: STAMP_FILES = $(LANE_VIEW_ODB) $(LANE_SDC) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) \
  flow/common/abstract.tcl flow/common/abstract_lef.tcl flow/views/extract.tcl flow/views/corner_rules.py \
  flow/fill/ground_fill.tcl tools/tools.mk
$(LANE_ABSTRACT)/stamps/abstract.sum: STAMP_TEXT = $(foreach corner,$(LANE_ABSTRACT_CORNERS),$(corner) $(VIEW_RC_$(corner)) \
  fill $(VIEW_FILL_$(corner)))
$(LANE_ABSTRACT)/stamps/abstract.sum: FORCE $(LANE_BUILD)/refill/10_refill.gds
	$(update_stamp)

lane-abstract: $(LANE_ABSTRACT)/glm_lane.lef
$(LANE_ABSTRACT)/glm_lane.lef: $(LANE_ABSTRACT)/stamps/abstract.sum
	mkdir -p $(LANE_ABSTRACT)
	grep -v set_driving_cell $(LANE_SDC) > $(LANE_ABSTRACT)/glm_lane_views.sdc
	for corner in $(LANE_ABSTRACT_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS)"; scale="$(VIEW_RC_slow)"; fill=$(VIEW_FILL_slow);; \
	    typ) libs="$(TYP_LIBS)"; scale="$(VIEW_RC_typ)"; fill=$(VIEW_FILL_typ);; \
	    fast) libs="$(FAST_LIBS)"; scale="$(VIEW_RC_fast)"; fill=$(VIEW_FILL_fast);; \
	  esac; \
	  python3 flow/views/corner_rules.py $(VIEW_RULES) $(LANE_ABSTRACT)/$$corner.rules $$scale || exit 1; \
	  DESIGN_ODB=$(LANE_VIEW_ODB) EXTRACTION_RULES=$(LANE_ABSTRACT)/$$corner.rules EXTRACT_FILL=$$fill \
	    DESIGN_SPEF=$(LANE_ABSTRACT)/glm_lane_$$corner.spef $(PNR) flow/views/extract.tcl \
	    > $(LANE_ABSTRACT)/spef_$$corner.log 2>&1 || { tail -20 $(LANE_ABSTRACT)/spef_$$corner.log; exit 1; }; \
	  LIB_FILES="$$libs" CORNER=$$corner RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl CLOCK_TREE_BUILT=1 \
	    DESIGN_SPEF=$(LANE_ABSTRACT)/glm_lane_$$corner.spef DESIGN_ODB=$(LANE_VIEW_ODB) \
	    DESIGN_SDC=$(LANE_ABSTRACT)/glm_lane_views.sdc MODEL_LIB=$(LANE_ABSTRACT)/glm_lane_$$corner.lib \
	    $(PNR) flow/common/abstract.tcl > $(LANE_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(LANE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	DESIGN_ODB=$(LANE_VIEW_ODB) ABSTRACT_LEF=$@ $(PNR) flow/common/abstract_lef.tcl > $(LANE_ABSTRACT)/lef.log 2>&1

clean-lane:
	rm -rf $(LANE_BUILD)

-include flow/glm_top/top.mk
include flow/eco/eco.mk
include flow/fill/fill.mk
include flow/views/views.mk
include signoff/scripts/checks.mk
include signoff/scripts/equivalence.mk
include tests/scan/scan.mk
include dft/scan_test.mk
include tests/memory_fold/memory_fold.mk
include tests/mbist/mbist.mk
include tests/mutants/mutants.mk

# SIGN-OFF
# Every level from a clean checkout to GDS and through its ECO, fill, fill ECO and refill stages, the sign-off command on
# each level, then the project's own checks, the equivalence proofs of the final netlists and the hand-off views.
.PHONY: signoff
signoff: lane-final lane-eco lane-fill lane-fill-eco lane-refill lane-abstract top-final top-eco top-fill top-fill-eco \
  top-refill lane-sources-check
	signoff run signoff/glm_lane.toml --out build/signoff/glm_lane
	signoff run signoff/glm_top.toml --out build/signoff/glm_top
	$(MAKE) scan-netlist-lane scan-netlist-top SCAN_STAGE=9_fill_eco
	$(MAKE) -j2 signoff-own-checks signoff-test-checks SCAN_STAGE=9_fill_eco
	$(MAKE) views SCAN_STAGE=9_fill_eco

# The two groups share nothing but the scan netlists, which are written first, so they run side by side. Each runs
# its own targets one at a time.
.PHONY: signoff-own-checks signoff-test-checks
signoff-own-checks:
	$(MAKE) -j1 signoff-checks check-fill-timing check-fill-timing-selftest check-density-lane check-density-lane-selftest density-top check-tm2-space decap-capacitance check-test-power mbist-faults scan-shift-lane scan-shift-top reset-x eq-final
signoff-test-checks:
	$(MAKE) -j1 scan-test transition-test launch-activity check-launch-power check-launch-power-selftest
