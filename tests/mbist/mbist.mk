.PHONY: mbist-faults mbist-faults-selftest mbist-gates

# MEMORY TEST WITH PLANTED FAULTS
# The top runs in Verilator with the kit's memory models, and the bench plants at most one fault a lane into
# them. The self-test plants a fault but expects none, or another macro, and both runs must fail.
MBIST_BUILD = $(BUILD)/mbist
MBIST_THREADS ?= 4
MBIST_BENCH = $(PROJECT_DIR)/tests/mbist/glm_mbist_tb.sv
MBIST_SRAM = $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
MBIST_CLOCK_GATE = $(PROJECT_DIR)/tb/cells/sg13g2_slgcp_1.v
mbist_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(path for path in json.load(open(sys.argv[1]))$(2) if path.startswith("rtl/")))' \
  $(PROJECT_DIR)/designs/$(1).json))
MBIST_RTL = $(call mbist_files,glm_top,["files"])
MBIST_VERILATOR = verilator --binary --timing -j $(MBIST_THREADS) --build-jobs $(MBIST_THREADS) --timescale 1ns/1ps \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP --top-module glm_mbist_tb -o glm_mbist_tb

# Each run plants its faults in three lanes and leaves the fourth clean.
MBIST_RUNS = faults1 faults2 faults3 faults4 faults5 modes stops
MBIST_ARGS_faults1 = +fault0=hist0:stuck +fault1=lut1:stuck +fault2=hist1:transition_a
MBIST_ARGS_faults2 = +fault1=hist1:transition_b +fault2=lut2:transition +fault3=hist0:alias_a
MBIST_ARGS_faults3 = +fault0=hist1:alias_b +fault2=lut0:alias +fault3=hist0:bits_a
MBIST_ARGS_faults4 = +fault0=hist0:bits_b +fault1=lut2:bits +fault3=hist1:words_a
MBIST_ARGS_faults5 = +fault0=lut1:words +fault1=hist0:words_b +fault2=lut0:transition
MBIST_ARGS_modes = +sequence=modes +fault1=hist0:stuck +fault3=lut2:bits
MBIST_ARGS_stops = +sequence=stops +fault0=hist1:words_b +fault2=lut0:stuck
MBIST_PERIOD = +period_ns=8.333

# A run passes when its log holds BENCH PASS and no BENCH FAIL.
mbist_passed = grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1)

$(MBIST_BUILD)/rtl/glm_mbist_tb: $(MBIST_BENCH) $(MBIST_RTL)
	mkdir -p $(@D)
	$(MBIST_VERILATOR) --Mdir $(@D) $(MBIST_CLOCK_GATE) $(MBIST_SRAM) $(MBIST_RTL) $(MBIST_BENCH) \
	  > $(MBIST_BUILD)/rtl_build.log 2>&1 || { tail -30 $(MBIST_BUILD)/rtl_build.log; exit 1; }

mbist-faults: $(MBIST_BUILD)/rtl/glm_mbist_tb
	@rm -f $(MBIST_BUILD)/failed
	@$(foreach run,$(MBIST_RUNS),$< $(MBIST_ARGS_$(run)) $(MBIST_PERIOD) > $(MBIST_BUILD)/$(run).log 2>&1; \
	  grep "^run " $(MBIST_BUILD)/$(run).log; \
	  if $(call mbist_passed,$(MBIST_BUILD)/$(run).log); then echo "pass $(run)"; \
	  else echo "FAIL $(run), see $(MBIST_BUILD)/$(run).log"; echo $(run) >> $(MBIST_BUILD)/failed; fi;)
	@! test -e $(MBIST_BUILD)/failed
	@echo "$(words $(MBIST_RUNS)) passed, 0 failed"

mbist-faults-selftest: $(MBIST_BUILD)/rtl/glm_mbist_tb
	$< +fault0=hist0:stuck +expect0=none $(MBIST_PERIOD) > $(MBIST_BUILD)/selftest_none.log 2>&1 || true
	grep -qx "BENCH FAIL" $(MBIST_BUILD)/selftest_none.log
	grep "lane 0: fail flags 00001 after 00000, only 00000 may rise" $(MBIST_BUILD)/selftest_none.log
	$< +fault2=lut1:alias +expect2=lut0 $(MBIST_PERIOD) > $(MBIST_BUILD)/selftest_macro.log 2>&1 || true
	grep -qx "BENCH FAIL" $(MBIST_BUILD)/selftest_macro.log
	grep "lane 2: fail flags 01000 after 00000, only 00100 may rise" $(MBIST_BUILD)/selftest_macro.log

# GATE LEVEL
# The four lanes are one lane netlist, with cells from the Liberty functions and the testbench model of the
# clock gate, as in the scan benches. The netlist is taken as it is and never rebuilt. MBIST_ACTIVITY=1 also
# writes the switching activity of lane 0 over a fault-free test with no functional traffic, as SAIF.
MBIST_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MBIST_CELLS = $(MBIST_BUILD)/cells/sg13g2_cells.v
MBIST_TOP_ONLY = $(PROJECT_DIR)/rtl/glm_pkg.sv $(PROJECT_DIR)/rtl/glm_clock_gate.sv \
  $(call mbist_files,glm_lane,["bench"]["files"])
MBIST_GATE_FILES = $(MBIST_CELLS) $(MBIST_CLOCK_GATE) $(MBIST_SRAM) $(MBIST_TOP_ONLY) $(LANE_NETLIST) $(MBIST_BENCH)
MBIST_ACTIVITY ?= 0
MBIST_SAIF = $(MBIST_BUILD)/glm_lane_mbist.saif

$(MBIST_CELLS): $(MBIST_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@'

mbist-gates: $(MBIST_CELLS)
	test -f $(LANE_NETLIST)
	mkdir -p $(MBIST_BUILD)/gates
	$(MBIST_VERILATOR) --Mdir $(MBIST_BUILD)/gates $(MBIST_GATE_FILES) \
	  > $(MBIST_BUILD)/gates_build.log 2>&1 || { tail -30 $(MBIST_BUILD)/gates_build.log; exit 1; }
	$(MBIST_BUILD)/gates/glm_mbist_tb $(MBIST_PERIOD) > $(MBIST_BUILD)/gates_clean.log 2>&1 || true
	grep "^run " $(MBIST_BUILD)/gates_clean.log
	$(call mbist_passed,$(MBIST_BUILD)/gates_clean.log)
	$(MBIST_BUILD)/gates/glm_mbist_tb +fault2=hist1:alias_b $(MBIST_PERIOD) > $(MBIST_BUILD)/gates_fault.log 2>&1 || true
	grep "^test: lane 2" $(MBIST_BUILD)/gates_fault.log
	$(call mbist_passed,$(MBIST_BUILD)/gates_fault.log)
ifeq ($(MBIST_ACTIVITY),1)
	mkdir -p $(MBIST_BUILD)/activity
	$(MBIST_VERILATOR) --Mdir $(MBIST_BUILD)/activity --trace-saif --trace-underscore -DMBIST_NO_FAULTS \
	  $(PROJECT_DIR)/tests/mbist/lane_activity.vlt $(PROJECT_DIR)/tests/mbist/lane_activity.sv $(MBIST_GATE_FILES) \
	  > $(MBIST_BUILD)/activity_build.log 2>&1 || { tail -30 $(MBIST_BUILD)/activity_build.log; exit 1; }
	$(MBIST_BUILD)/activity/glm_mbist_tb +traffic=0 +activity=$(MBIST_SAIF) $(MBIST_PERIOD) \
	  > $(MBIST_BUILD)/activity.log 2>&1 || true
	$(call mbist_passed,$(MBIST_BUILD)/activity.log)
	ls -l $(MBIST_SAIF)
endif
