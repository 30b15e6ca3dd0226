# OWN SIGN-OFF CHECKS
# These read signoff's output folders of both levels, so run them after 'signoff run' of the lane and the top.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
IHP_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS = $(PROJECT_DIR)/signoff/scripts
CHECKS_BUILD = $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_OPENROAD ?= openroad
SIGNOFF_TOP_DIR ?= $(BUILD)/signoff/glm_top
SIGNOFF_LANE_DIR ?= $(BUILD)/signoff/glm_lane
UTIL_FLOORPLAN ?= $(BUILD)/glm_lane/glm_lane_floorplan.def
LANE_VIEW_LEF ?= $(BUILD)/glm_lane/abstract/glm_lane.lef
SRAM_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SRAM_LIBS_SLOW = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: check-flat-timing check-clock-tree check-bist-timing check-test-power check-ir-em check-utilization check-scripts-selftest \
  check-fill-timing check-fill-timing-selftest check-density-lane check-density-lane-selftest density-top check-tm2-space decap-capacitance \
  launch-activity check-launch-power check-launch-power-selftest signoff-checks

check-flat-timing:
	SIGNOFF_TOP=$(SIGNOFF_TOP_DIR) SIGNOFF_LANE=$(SIGNOFF_LANE_DIR) FLAT_OUT=$(CHECKS_BUILD)/flat_timing \
	  FLAT_THREADS=$(CHECKS_THREADS) $(CHECKS)/flat_sta.sh flat_timing

check-clock-tree:
	SIGNOFF_TOP=$(SIGNOFF_TOP_DIR) SIGNOFF_LANE=$(SIGNOFF_LANE_DIR) FLAT_OUT=$(CHECKS_BUILD)/clock_tree \
	  FLAT_THREADS=$(CHECKS_THREADS) $(CHECKS)/flat_sta.sh clock_tree

check-bist-timing:
	SIGNOFF_TOP=$(SIGNOFF_TOP_DIR) SIGNOFF_LANE=$(SIGNOFF_LANE_DIR) FLAT_OUT=$(CHECKS_BUILD)/bist_timing \
	  FLAT_THREADS=$(CHECKS_THREADS) $(CHECKS)/flat_sta.sh bist_timing

# TIMING WITH FILL
# Both levels' refilled layouts extracted by the project's own extraction, once with the fill grounded and once
# without it, and timed alone and flat at both corners in every mode. Setup is judged with the fill grounded at the
# slow corner, hold without fill at the fast corner. The lane's timing views come first.
FILL_TIMING_MODES = func shift atspeed
check-fill-timing: PNR_THREADS = $(CHECKS_THREADS)
check-fill-timing:
	BUILD=$(BUILD) PNR="$(PNR)" EXTRACTION_RULES=$(IHP_PLATFORM)/IHP_rcx_patterns.rules FILL_TIMING_MODES="$(FILL_TIMING_MODES)" \
	  SIGNOFF_TOP=$(SIGNOFF_TOP_DIR) SIGNOFF_LANE=$(SIGNOFF_LANE_DIR) FILL_TIMING_OUT=$(CHECKS_BUILD)/fill_timing \
	  FILL_TIMING_THREADS=$(CHECKS_THREADS) $(CHECKS)/fill_timing.sh

# An extraction that shows no fill, a level timed with a SPEF missing, and a hold miss at the fast corner without
# fill (0.5 ns of hold uncertainty added) must each fail.
FILL_TIMING_LANE = $(CHECKS_BUILD)/fill_timing/without/glm_lane
FILL_TIMING_FAST_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
# Each must fail for the reason given, not for a missing input.
check-fill-timing-selftest:
	ls $(FILL_TIMING_LANE)/parasitics/slow_1p08V_125C.spef $(FILL_TIMING_LANE)/layout/final.v > /dev/null
	mkdir -p $(CHECKS_BUILD)/fill_timing_selftest
	! python3 $(CHECKS)/spef_compare.py --label selftest --with-fill $(FILL_TIMING_LANE)/parasitics/slow_1p08V_125C.spef \
	  --without-fill $(FILL_TIMING_LANE)/parasitics/slow_1p08V_125C.spef 2> $(CHECKS_BUILD)/fill_timing_selftest/compare.log
	grep -q "shows no added capacitance" $(CHECKS_BUILD)/fill_timing_selftest/compare.log
	awk '{ print } /^\*END/ && ++nets == 200 { exit }' $(FILL_TIMING_LANE)/parasitics/slow_1p08V_125C.spef \
	  > $(CHECKS_BUILD)/fill_timing_selftest/cut.spef
	! LEVEL_TOP=glm_lane LEVEL_NETLIST=$(FILL_TIMING_LANE)/layout/final.v LEVEL_SPEF=$(CHECKS_BUILD)/fill_timing_selftest/cut.spef \
	  LEVEL_SDC=$(PROJECT_DIR)/constraints/glm_lane.sdc LEVEL_MODE=func LEVEL_CORNER=slow_1p08V_125C \
	  LEVEL_LIBS="$(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS_SLOW))" \
	  sta -no_init -no_splash -exit $(CHECKS)/level_timing.tcl > $(CHECKS_BUILD)/fill_timing_selftest/level.log 2>&1
	grep -q "drivers have no parasitics" $(CHECKS_BUILD)/fill_timing_selftest/level.log
	{ cat $(PROJECT_DIR)/constraints/glm_lane.sdc; echo 'set_clock_uncertainty -hold 0.5 [all_clocks]'; } \
	  > $(CHECKS_BUILD)/fill_timing_selftest/hold.sdc
	-LEVEL_TOP=glm_lane LEVEL_NETLIST=$(FILL_TIMING_LANE)/layout/final.v \
	  LEVEL_SPEF=$(FILL_TIMING_LANE)/parasitics/fast_1p32V_m40C.spef LEVEL_SDC=$(CHECKS_BUILD)/fill_timing_selftest/hold.sdc \
	  LEVEL_MODE=func LEVEL_CORNER=fast_1p32V_m40C LEVEL_LIBS="$(FILL_TIMING_FAST_LIBS)" \
	  sta -no_init -no_splash -exit $(CHECKS)/level_timing.tcl > $(CHECKS_BUILD)/fill_timing_selftest/hold.log 2>&1
	! bash -c '. $(CHECKS)/fill_bounds.sh && judge $$0 hold func fast_1p32V_m40C selftest' \
	  $(CHECKS_BUILD)/fill_timing_selftest/hold.log > $(CHECKS_BUILD)/fill_timing_selftest/judge.log
	grep -q "selftest: hold slack negative" $(CHECKS_BUILD)/fill_timing_selftest/judge.log

# LANE DENSITY
# The density rules are judged on the whole die in the top's sign-off. The lane's filled GDS must meet every
# rule that is its own, which leaves out TopMetal2, the top's layer over the lanes.
DENSITY_ARGS = --top glm_lane --threads $(CHECKS_THREADS) --owned-above TM2.c
check-density-lane:
	python3 $(CHECKS)/density.py --gds $(BUILD)/glm_lane/refill/10_refill.gds --out $(CHECKS_BUILD)/density_lane $(DENSITY_ARGS)

# The same deck on the top's GDS gives the whole die's figures of each layer, which the sign-off run judges.
density-top:
	python3 $(CHECKS)/density.py --gds $(BUILD)/glm_top/refill/10_refill.gds --out $(CHECKS_BUILD)/density_top \
	  --top glm_top --threads $(CHECKS_THREADS)

# The lane before its fill stage must fail on its density rules.
check-density-lane-selftest:
	ls $(BUILD)/glm_lane/eco/7_eco.gds > /dev/null
	! python3 $(CHECKS)/density.py --gds $(BUILD)/glm_lane/eco/7_eco.gds --out $(CHECKS_BUILD)/density_lane_selftest \
	  $(DENSITY_ARGS) > $(CHECKS_BUILD)/density_lane_selftest.log
	grep -q "^rule M1.j: .*this level" $(CHECKS_BUILD)/density_lane_selftest.log

# TOPMETAL2 SPACE BESIDE A WIDE LINE
# The kit's recommended rule TM2.bR on the top's GDS, lanes and memories included: the kit's deck reports no
# marker for it here, even on two wide bars 3 um apart (the self-test's first case), so the project judges it.
check-tm2-space:
	mkdir -p $(CHECKS_BUILD)/tm2_space
	python3 $(CHECKS)/tm2_wide_space.py --gds $(BUILD)/glm_top/refill/10_refill.gds --top glm_top \
	  --out $(CHECKS_BUILD)/tm2_space | tee $(CHECKS_BUILD)/tm2_space.log
	tail -n 1 $(CHECKS_BUILD)/tm2_space.log | grep -q '^PASS'

# DECOUPLING CAPACITANCE
decap-capacitance:
	python3 $(CHECKS)/decap_capacitance.py --deck $(CHECKS)/decap.cir --work $(CHECKS_BUILD)/decap \
	  --report glm_lane $(BUILD)/glm_lane/refill/fill_report.txt --report glm_top $(BUILD)/glm_top/refill/fill_report.txt

# MAPS
# A release keeps the maps of its own IR and current-density check, with the commit that drew them.
.PHONY: record-maps
record-maps:
	ls $(CHECKS_BUILD)/ir_em/maps.txt > /dev/null
	rm -f $(PROJECT_DIR)/runs/maps/*.png
	cp $(CHECKS_BUILD)/ir_em/*.png $(PROJECT_DIR)/runs/maps/
	{ echo "Drawn by check-ir-em in make signoff on commit $$(git -C $(PROJECT_DIR) rev-parse --short HEAD), at 1.25 times the workload."; \
	  echo; cat $(CHECKS_BUILD)/ir_em/maps.txt; } > $(PROJECT_DIR)/runs/maps/maps.txt

# POWER IN THE MEMORY TEST
# Lane 0's gate-level activity over a whole memory test, against the workload activity of the lane's sign-off,
# both on the lane's final layout at the typical corner.
TEST_POWER_ARGS = POWER_LANE_DIR=$(SIGNOFF_LANE_DIR) POWER_SDC=$(PROJECT_DIR)/constraints/glm_lane.sdc \
  POWER_CELL_LIB=$(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib POWER_SCOPE=glm_mbist_tb/dut/u_lane0 \
  POWER_SRAM_LIBS="$(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
check-test-power:
	$(MAKE) mbist-gates MBIST_ACTIVITY=1 LANE_NETLIST=$(SIGNOFF_LANE_DIR)/layout/final.v
	mkdir -p $(CHECKS_BUILD)/test_power
	python3 $(PROJECT_DIR)/tests/mbist/saif_scope.py $(BUILD)/mbist/glm_lane_mbist.saif $(CHECKS_BUILD)/test_power/lane.saif
	$(TEST_POWER_ARGS) POWER_ACTIVITY=$(CHECKS_BUILD)/test_power/lane.saif \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS)/test_power.tcl \
	  > $(CHECKS_BUILD)/test_power/memory_test.log 2>&1; tail -n 2 $(CHECKS_BUILD)/test_power/memory_test.log
	$(TEST_POWER_ARGS) POWER_ACTIVITY=$(SIGNOFF_LANE_DIR)/activity/activity.tcl \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS)/test_power.tcl \
	  > $(CHECKS_BUILD)/test_power/workload.log 2>&1; tail -n 2 $(CHECKS_BUILD)/test_power/workload.log
	grep -q "^PASS" $(CHECKS_BUILD)/test_power/memory_test.log
	grep -q "^PASS" $(CHECKS_BUILD)/test_power/workload.log

# POWER IN THE LAUNCH CYCLE
# The at-speed test's busiest pattern by the generator's count, dumped by the pattern bench from its launch edge
# to its capture edge. Each level's power in that window on its own final layout at the typical corner, beside
# the workload's, then the summed IR drop and the current density of both levels at 1.25 times that power.
LAUNCH_TRANSITION ?= $(BUILD)/scan_test/transition
LAUNCH_COUNTS ?= $(LAUNCH_TRANSITION)/glm_top.transition.launch
LAUNCH_NETLISTS ?= $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
LAUNCH_DUMP_BUILD ?= $(CHECKS_BUILD)/launch_dump
LAUNCH_ACTIVITY ?= $(LAUNCH_DUMP_BUILD)/launch.vcd
LAUNCH_TOP_SCOPE ?= scan_apply_tb/dut/dut
LAUNCH_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
LAUNCH_PATTERN ?=
LANE_VIEW_LIB ?= $(BUILD)/glm_lane/abstract/glm_lane_typ.lib
LAUNCH_POWER_OUT = $(CHECKS_BUILD)/launch_power
LAUNCH_POWER_ARGS = SIGNOFF_TOP=$(SIGNOFF_TOP_DIR) SIGNOFF_LANE=$(SIGNOFF_LANE_DIR) LANE_SOURCES=$(LANE_SOURCES) \
  LANE_VIEW_LIB=$(LANE_VIEW_LIB) TECH_LEF=$(IHP_PLATFORM)/lef/sg13g2_tech.lef MACRO_LEFS="$(SRAM_LEFS) $(LANE_VIEW_LEF)" \
  POWER_CELL_LIB=$(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib OPENROAD=$(CHECKS_OPENROAD) \
  POWER_SRAM_LIBS="$(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib" LAUNCH_THREADS=$(CHECKS_THREADS) \
  LAUNCH_TOP_SCOPE=$(LAUNCH_TOP_SCOPE) LAUNCH_ACTIVITY=$(LAUNCH_ACTIVITY) LAUNCH_COUNTS=$(LAUNCH_COUNTS)
launch_pattern = $(or $(LAUNCH_PATTERN),$$(python3 $(CHECKS)/launch_power.py pattern --index $(LAUNCH_COUNTS)))

launch-activity:
	rm -rf $(LAUNCH_DUMP_BUILD)
	mkdir -p $(LAUNCH_DUMP_BUILD)
	python3 $(CHECKS)/launch_power.py pattern $(LAUNCH_COUNTS)
	pattern=$(launch_pattern) || { echo "$$pattern"; exit 1; }; $(PROJECT_DIR)/tests/scan_test/apply_patterns.py --top glm_top \
	  $(addprefix --netlist ,$(LAUNCH_NETLISTS)) --chains $(LAUNCH_TRANSITION)/glm_top.transition.chains \
	  --patterns $(LAUNCH_TRANSITION)/glm_top.transition.patterns --build $(LAUNCH_DUMP_BUILD) \
	  --threads $(CHECKS_THREADS) --dump-launch $$pattern > $(LAUNCH_DUMP_BUILD)/dump.log 2>&1 \
	  || { tail -n 20 $(LAUNCH_DUMP_BUILD)/dump.log; exit 1; }
	dump=$$(sed -n 's/^.*dump: \(.*\.vcd\), pattern .*/\1/p' $(LAUNCH_DUMP_BUILD)/dump.log) && \
	  test -s "$$dump" && cp "$$dump" $(LAUNCH_ACTIVITY)

check-launch-power:
	pattern=$(launch_pattern) || { echo "$$pattern"; exit 1; }; $(LAUNCH_POWER_ARGS) LAUNCH_OUT=$(LAUNCH_POWER_OUT) LAUNCH_PATTERN="$$pattern" \
	  LAUNCH_LANES="$(LAUNCH_LANES)" $(CHECKS)/launch_power.sh

# A lane scope missing from the dump must stop the check, and the check's own solver results taken to 5% past
# the drop limit must fail it.
LAUNCH_SELFTEST = $(CHECKS_BUILD)/launch_power_selftest
check-launch-power-selftest:
	ls $(LAUNCH_POWER_OUT)/ir_em.log $(LAUNCH_POWER_OUT)/summary.txt > /dev/null
	rm -rf $(LAUNCH_SELFTEST)
	mkdir -p $(LAUNCH_SELFTEST)
	! $(LAUNCH_POWER_ARGS) LAUNCH_OUT=$(LAUNCH_SELFTEST)/missing LAUNCH_PATTERN=selftest \
	  LAUNCH_LANES="$(wordlist 2,4,$(LAUNCH_LANES)) u_lane_missing" $(CHECKS)/launch_power.sh > $(LAUNCH_SELFTEST)/missing.log 2>&1
	grep -q "the activity annotates too few pins" $(LAUNCH_SELFTEST)/missing/power/u_lane_missing.log
	scale=$$(python3 $(CHECKS)/launch_power.py breaking-scale $(LAUNCH_POWER_OUT)/ir_em.log --over 1.05) && \
	  ! python3 $(CHECKS)/ir_em.py --top $(SIGNOFF_TOP_DIR) --lane $(SIGNOFF_LANE_DIR) --top-ir $(LAUNCH_POWER_OUT)/ir/top \
	  --lane-ir $(LAUNCH_POWER_OUT)/ir/lane --load "the launch cycle" --scale $$scale --out $(LAUNCH_SELFTEST)/maps \
	  --tech-lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(SRAM_LEFS) $(LANE_VIEW_LEF)) \
	  > $(LAUNCH_SELFTEST)/scaled.log
	grep -q "^  over: .*summed drop" $(LAUNCH_SELFTEST)/scaled.log
	grep -q "^FAIL ir_em" $(LAUNCH_SELFTEST)/scaled.log

# The top's layout holds the lanes as blocks, so their view gives the shapes of its supply pins there.
check-ir-em:
	python3 $(CHECKS)/ir_em.py --top $(SIGNOFF_TOP_DIR) --lane $(SIGNOFF_LANE_DIR) --out $(CHECKS_BUILD)/ir_em \
	  --tech-lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(SRAM_LEFS) $(wildcard $(LANE_VIEW_LEF)))

check-utilization:
	mkdir -p $(CHECKS_BUILD)
	UTIL_DEF=$(UTIL_FLOORPLAN) \
	  UTIL_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS)/utilization.tcl \
	  2>&1 | grep -v '^\[INFO' | tee $(CHECKS_BUILD)/utilization.log
	tail -n 1 $(CHECKS_BUILD)/utilization.log | grep -q '^PASS'

check-scripts-selftest:
	SELFTEST_OUT=$(CHECKS_BUILD)/selftest OPENROAD=$(CHECKS_OPENROAD) $(CHECKS)/selftest.sh

signoff-checks: check-utilization check-flat-timing check-clock-tree check-bist-timing check-ir-em

# LANE FEED POINTS
# The lane's sign-off feeds its supply where the top's trunks land on its TopMetal1 straps. The committed list is
# written from the top's layout, and make signoff stops when it no longer matches that layout.
LANE_SOURCES = $(PROJECT_DIR)/signoff/glm_lane.sources.toml
.PHONY: lane-sources lane-sources-check
lane-sources: $(TOP_BUILD)/eco/7_eco.gds
	TOP_ODB=$(TOP_BUILD)/eco/7_eco.odb SOURCES_TOML=$(LANE_SOURCES) $(PNR) $(CHECKS)/lane_sources.tcl

lane-sources-check: $(TOP_BUILD)/eco/7_eco.gds
	mkdir -p $(CHECKS_BUILD)
	TOP_ODB=$(TOP_BUILD)/eco/7_eco.odb SOURCES_TOML=$(CHECKS_BUILD)/glm_lane.sources.toml $(PNR) $(CHECKS)/lane_sources.tcl
	diff -q $(LANE_SOURCES) $(CHECKS_BUILD)/glm_lane.sources.toml
