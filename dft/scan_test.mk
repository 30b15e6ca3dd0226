.PHONY: dft-venv scan-test scan-test-patterns scan-test-apply scan-test-planted scan-test-views scan-test-selftest

# PYTHON FOR THE TEST GENERATOR
# The generator imports the simulator, NumPy and the SAT solver from a virtual environment of pinned versions.
DFT_BASE_PYTHON ?= /usr/bin/python3
DFT_VENV = $(BUILD)/venv
DFT_PYTHON = $(DFT_VENV)/bin/python
DFT_THREADS ?= 8
DFT_BUILD = $(BUILD)/scan_test
DFT_ENV = NUMBA_CACHE_DIR=$(BUILD)/numba NUMBA_NUM_THREADS=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
DFT_TARGET = 95
DFT_SELECT = first:64,random:64:1

dft-venv: $(DFT_VENV)/requirements.txt
$(DFT_VENV)/requirements.txt: dft/requirements.txt
	rm -rf $(DFT_VENV)
	$(DFT_BASE_PYTHON) -m venv $(DFT_VENV)
	$(DFT_PYTHON) -m pip install --quiet --no-input -r $<
	cp $< $@

# PATTERNS
# The netlists are those of SCAN_STAGE, as for the shift checks: make signoff sets 7_eco.
DFT_PATTERNS = $(DFT_BUILD)/atpg/glm_top.patterns
$(DFT_BUILD)/stamps/atpg.sum: STAMP_FILES = $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(wildcard dft/atpg/*.py) \
  dft/glm_top.toml dft/requirements.txt
$(DFT_BUILD)/stamps/atpg.sum: STAMP_TEXT = $(DFT_THREADS) $(DFT_TARGET)
$(DFT_BUILD)/stamps/atpg.sum: FORCE $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(update_stamp)

scan-test-patterns: $(DFT_PATTERNS)
$(DFT_PATTERNS): $(DFT_BUILD)/stamps/atpg.sum $(DFT_VENV)/requirements.txt
	mkdir -p $(DFT_BUILD)/atpg
	$(DFT_ENV) $(DFT_PYTHON) dft/atpg/run_atpg.py --config dft/glm_top.toml --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_LANE_NETLIST) --out $(DFT_BUILD)/atpg --threads $(DFT_THREADS) --target $(DFT_TARGET) \
	  > $(DFT_BUILD)/atpg.log 2>&1 || { tail -40 $(DFT_BUILD)/atpg.log; exit 1; }
	grep -E "^test coverage|^fault coverage|^patterns|meets the target" $(DFT_BUILD)/atpg.log

# GATE-LEVEL CHECKS
# The patterns run through the real chains of the routed netlists, then on copies with one planted fault.
DFT_APPLY = $(PROJECT_DIR)/tests/scan_test/apply_patterns.py --top glm_top --netlist $(SCAN_TOP_NETLIST) \
  --netlist $(SCAN_LANE_NETLIST) --chains $(DFT_BUILD)/atpg/glm_top.chains --patterns $(DFT_PATTERNS)

scan-test-apply: $(DFT_PATTERNS)
	$(DFT_APPLY) --build $(DFT_BUILD)/apply/clean --threads $(DFT_THREADS) --select $(DFT_SELECT) \
	  > $(DFT_BUILD)/apply_clean.log 2>&1 || { tail -40 $(DFT_BUILD)/apply_clean.log; exit 1; }
	grep "^patterns applied" $(DFT_BUILD)/apply_clean.log

scan-test-planted: $(DFT_PATTERNS)
	python3 dft/planted_faults.py --candidates $(DFT_BUILD)/atpg/glm_top.candidates --build $(DFT_BUILD)/planted \
	  --threads $(DFT_THREADS) --select $(DFT_SELECT) -- $(DFT_APPLY)

scan-test: scan-test-patterns scan-test-apply scan-test-planted

# HAND-OFF
DFT_VIEW = $(VIEWS)/glm_top/test
scan-test-views: scan-test
	mkdir -p $(DFT_VIEW)
	cp $(addprefix $(DFT_BUILD)/atpg/glm_top,.patterns .chains .masks .faults .report) $(DFT_VIEW)/
views: scan-test-views

# SELF-TESTS
# The cell models against a wrong one, the small circuit against its exhaustive reference, and the small circuit's
# patterns at the gates, clean and with planted faults.
DFT_SMALL = tests/cases/atpg_small
DFT_SMALL_OUT = $(DFT_BUILD)/small/normal/atpg_small
DFT_SMALL_APPLY = $(PROJECT_DIR)/tests/scan_test/apply_patterns.py --top atpg_small --netlist $(DFT_SMALL)/small.v \
  --extra-model $(DFT_SMALL)/atpg_xbox.v --chains $(DFT_SMALL_OUT).chains --patterns $(DFT_SMALL_OUT).patterns
scan-test-selftest: $(DFT_VENV)/requirements.txt
	$(DFT_ENV) $(DFT_PYTHON) dft/atpg/run_atpg.py --config $(DFT_SMALL)/small.toml --out $(DFT_BUILD)/cells \
	  --selftest-cells
	$(DFT_ENV) python3 $(DFT_SMALL)/compare.py --python $(DFT_PYTHON) --out $(DFT_BUILD)/small
	$(DFT_ENV) python3 $(DFT_SMALL)/compare.py --python $(DFT_PYTHON) --out $(DFT_BUILD)/small --selftest
	$(DFT_SMALL_APPLY) --build $(DFT_BUILD)/small_apply/clean --threads 2 --selftest
	python3 dft/planted_faults.py --candidates $(DFT_SMALL_OUT).candidates --build $(DFT_BUILD)/small_apply/planted \
	  --threads 2 --select first:1000 --least-pattern 1 -- $(DFT_SMALL_APPLY)
