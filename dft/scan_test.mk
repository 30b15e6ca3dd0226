.PHONY: dft-venv scan-test scan-test-patterns scan-test-apply scan-test-planted scan-test-views scan-test-selftest \
  transition-test transition-test-patterns transition-test-apply transition-test-planted transition-test-selftest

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

# TRANSITION TEST
# Launch on capture on the same netlists. The conflict budget is a tenth of the stuck-at one, because two-frame
# proofs at 20,000 conflicts take hours. DFT_TRANSITION_RETRY = 20000 tries every ND fault again with that
# budget, which adds about half an hour and 1,700 patterns for 0.9% coverage.
DFT_TRANSITION = $(DFT_BUILD)/transition
DFT_TRANSITION_STEM = $(DFT_TRANSITION)/glm_top.transition
DFT_TRANSITION_PATTERNS = $(DFT_TRANSITION_STEM).patterns
# The specification's target of 85% is out of reach under the protocol (runs/atspeed_test.rst), so the generation
# fails only below DFT_TRANSITION_FLOOR, under the coverage that it reaches, and transition-test-target is the target's own check,
# which fails.
DFT_TRANSITION_TARGET = 85
DFT_TRANSITION_FLOOR = 64
DFT_TRANSITION_BUDGET = 2000
DFT_TRANSITION_RETRY =
$(DFT_BUILD)/stamps/transition.sum: STAMP_FILES = $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(wildcard dft/atpg/*.py) \
  dft/glm_top.toml dft/requirements.txt
$(DFT_BUILD)/stamps/transition.sum: STAMP_TEXT = $(DFT_THREADS) $(DFT_TRANSITION_FLOOR) $(DFT_TRANSITION_BUDGET) \
  $(DFT_TRANSITION_RETRY)
$(DFT_BUILD)/stamps/transition.sum: FORCE $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(update_stamp)

transition-test-patterns: $(DFT_TRANSITION_PATTERNS)
$(DFT_TRANSITION_PATTERNS): $(DFT_BUILD)/stamps/transition.sum $(DFT_VENV)/requirements.txt
	mkdir -p $(DFT_TRANSITION)
	$(DFT_ENV) $(DFT_PYTHON) dft/atpg/run_atpg.py --model transition --config dft/glm_top.toml \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) --out $(DFT_TRANSITION) --threads $(DFT_THREADS) \
	  --budget $(DFT_TRANSITION_BUDGET) $(if $(DFT_TRANSITION_RETRY),--retry-budget $(DFT_TRANSITION_RETRY)) --target $(DFT_TRANSITION_FLOOR) > $(DFT_BUILD)/transition.log 2>&1 \
	  || { tail -40 $(DFT_BUILD)/transition.log; exit 1; }
	grep -E "^test coverage|^fault coverage|^patterns|^tester cycles|^launch switching|meets the target" \
	  $(DFT_BUILD)/transition.log

.PHONY: transition-test-target
transition-test-target: $(DFT_TRANSITION_PATTERNS)
	value=$$(sed -n 's/^test coverage \([0-9.]*\)% uncollapsed.*/\1/p' $(DFT_TRANSITION_STEM).report); \
	  test -n "$$value" || { echo "no test coverage line in $(DFT_TRANSITION_STEM).report"; exit 1; }; \
	  if python3 -c "import sys; sys.exit(float('$$value') < $(DFT_TRANSITION_TARGET))"; then \
	    echo "transition test coverage $$value%, target $(DFT_TRANSITION_TARGET)%: PASS"; \
	  else echo "transition test coverage $$value%, target $(DFT_TRANSITION_TARGET)%: FAIL"; exit 1; fi

DFT_TRANSITION_APPLY = $(PROJECT_DIR)/tests/scan_test/apply_patterns.py --top glm_top --netlist $(SCAN_TOP_NETLIST) \
  --netlist $(SCAN_LANE_NETLIST) --chains $(DFT_TRANSITION_STEM).chains --patterns $(DFT_TRANSITION_PATTERNS)

transition-test-apply: $(DFT_TRANSITION_PATTERNS)
	$(DFT_TRANSITION_APPLY) --build $(DFT_BUILD)/apply/clean --threads $(DFT_THREADS) --select $(DFT_SELECT) \
	  > $(DFT_BUILD)/transition_apply.log 2>&1 || { tail -40 $(DFT_BUILD)/transition_apply.log; exit 1; }
	grep "^patterns applied" $(DFT_BUILD)/transition_apply.log

transition-test-planted: $(DFT_TRANSITION_PATTERNS)
	python3 dft/planted_faults.py --model transition --candidates $(DFT_TRANSITION_STEM).candidates \
	  --build $(DFT_BUILD)/transition_planted --threads $(DFT_THREADS) --select $(DFT_SELECT) -- $(DFT_TRANSITION_APPLY)

transition-test: transition-test-patterns transition-test-apply transition-test-planted

# HAND-OFF
# The copies are read back with the bench's own readers and traced against the netlists.
DFT_VIEW = $(VIEWS)/glm_top/test
DFT_VIEW_TRANSITION = $(addprefix glm_top.transition,.patterns .chains .masks .faults .report .launch)
scan-test-views: scan-test transition-test
	mkdir -p $(DFT_VIEW)
	cp $(addprefix $(DFT_BUILD)/atpg/glm_top,.patterns .chains .masks .faults .report) $(DFT_VIEW)/
	cp $(addprefix $(DFT_TRANSITION)/,$(DFT_VIEW_TRANSITION)) $(DFT_VIEW)/
	cd $(DFT_VIEW) && for file in $(DFT_VIEW_TRANSITION); do cmp $$file $(DFT_TRANSITION)/$$file || exit 1; done
	$(PROJECT_DIR)/tests/scan_test/apply_patterns.py --top glm_top --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_LANE_NETLIST) --chains $(DFT_VIEW)/glm_top.transition.chains \
	  --patterns $(DFT_VIEW)/glm_top.transition.patterns --masks $(DFT_VIEW)/glm_top.transition.masks --read-only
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

# TRANSITION SELF-TESTS
# The small circuit against its exhaustive two-frame reference, its launch patterns at the gates, both planted
# late transitions, a planted fault that a wrong expectation must fail, the window dump, and a damaged pattern and
# masks file.
DFT_SMALL_TRANSITION = $(DFT_BUILD)/small_transition
DFT_SMALL_TRANSITION_OUT = $(DFT_SMALL_TRANSITION)/normal/atpg_small.transition
DFT_SMALL_TRANSITION_APPLY = $(PROJECT_DIR)/tests/scan_test/apply_patterns.py --top atpg_small \
  --netlist $(DFT_SMALL)/small.v --extra-model $(DFT_SMALL)/atpg_xbox.v --chains $(DFT_SMALL_TRANSITION_OUT).chains
transition-test-selftest: $(DFT_VENV)/requirements.txt
	$(DFT_ENV) python3 $(DFT_SMALL)/compare.py --model transition --python $(DFT_PYTHON) --out $(DFT_SMALL_TRANSITION)
	$(DFT_ENV) python3 $(DFT_SMALL)/compare.py --model transition --python $(DFT_PYTHON) --out $(DFT_SMALL_TRANSITION) \
	  --selftest
	$(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION_OUT).patterns \
	  --build $(DFT_BUILD)/small_transition_apply/clean --threads 2 --selftest
	python3 dft/planted_faults.py --model transition --any-level --candidates $(DFT_SMALL_TRANSITION_OUT).candidates \
	  --build $(DFT_BUILD)/small_transition_apply/planted --threads 2 --select first:1000 --least-pattern 1 \
	  -- $(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION_OUT).patterns
	fault=$$(awk '$$1 == "DT" && $$3 == "STR" { print $$2; exit }' $(DFT_SMALL_TRANSITION_OUT).candidates); \
	  ! $(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION_OUT).patterns \
	  --build $(DFT_BUILD)/small_transition_apply/wrong --threads 2 --fault "$$fault STR" --expect pass \
	  > $(DFT_BUILD)/small_transition_apply/wrong.log 2>&1
	grep "^verdict: FAIL" $(DFT_BUILD)/small_transition_apply/wrong.log
	$(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION_OUT).patterns \
	  --build $(DFT_BUILD)/small_transition_apply/dump --threads 2 --dump-launch 1
	sed '/^unload 1 /s/.$$//' $(DFT_SMALL_TRANSITION_OUT).patterns > $(DFT_SMALL_TRANSITION)/short.patterns
	! $(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION)/short.patterns --read-only
	$(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION_OUT).patterns \
	  --masks $(DFT_SMALL_TRANSITION_OUT).masks --read-only
	sed '0,/^mask /{/^mask /d}' $(DFT_SMALL_TRANSITION_OUT).masks > $(DFT_SMALL_TRANSITION)/short.masks
	! $(DFT_SMALL_TRANSITION_APPLY) --patterns $(DFT_SMALL_TRANSITION_OUT).patterns \
	  --masks $(DFT_SMALL_TRANSITION)/short.masks --read-only
