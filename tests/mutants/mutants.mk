.PHONY: mutant-proofs mutant-proofs-selftest mutant-equal mutant-equal-selftest mutant-equal-any-mode \
  mutant-formal mutant-formal-selftest

# MUTANT PROOFS
MUTANT_DIR = $(PROJECT_DIR)/tests/mutants
MUTANT_BUILD ?= $(BUILD)/h_mutants/proofs
# Give 1 when make -j runs synthesis and equivalence beside the sequential proofs.
MUTANT_THREADS ?= 4
MUTANT_FORMAL = $(MUTANT_DIR)/run_formal.sh

mutant-proofs: mutant-equal mutant-formal
mutant-proofs-selftest: mutant-equal-selftest mutant-formal-selftest

# TEST-MODE ENABLES
# Lane 6 and top 107 take test_mode out of a memory enable of u_fill.u_hist1.
# With test_mode held low the mutated lane is proved equal to the RTL lane.
# glm_top drives the test_mode pin of every lane from its own test_mode port.
MUTANT_LANE_WRAPPER = $(MUTANT_DIR)/lane_functional.sv
mutant_lane_files = $(filter-out %/glm_hist_fill.sv,$(LANE_RTL)) $(1)/gen/glm_hist_fill.sv \
  $(1)/gen/glm_hist_ram_m.sv $(MUTANT_LANE_WRAPPER)

# $(call mutant_equal,MUTANT,TOP,FOLDER)
define mutant_equal
	rm -rf $(3)
	mkdir -p $(3)/gen
	python3 $(MUTANT_DIR)/make_mutant.py $(1) $(3)/gen
	$(call synthesize,$(2),$(call mutant_lane_files,$(3)),$(MUTANT_DIR)/functional.sdc,$(3)/synth,$(SLOW_LIBS),$(LANE_DONT_USE))
	$(call prove_equal,$(2),$(3)/synth/$(2).v,$(3)/eq,$(3)/synth/stages,$(SLOW_LIBS),$(LANE_RTL) $(MUTANT_LANE_WRAPPER))
endef

mutant-equal mutant-equal-selftest mutant-equal-any-mode: SYNTH_THREADS = $(MUTANT_THREADS)
mutant-equal mutant-equal-selftest mutant-equal-any-mode: EQ_THREADS = $(MUTANT_THREADS)

mutant-equal:
	$(call mutant_equal,lane6,glm_lane_functional,$(MUTANT_BUILD)/lane6)
	$(call mutant_equal,top107,glm_lane_functional,$(MUTANT_BUILD)/top107)

# The same proofs with test_mode left free must find the changed enable.
.IGNORE: mutant-equal-any-mode
mutant-equal-any-mode:
	$(call mutant_equal,lane6,glm_lane_any_mode,$(MUTANT_BUILD)/lane6_any_mode)
	$(call mutant_equal,top107,glm_lane_any_mode,$(MUTANT_BUILD)/top107_any_mode)

mutant-equal-selftest: mutant-equal-any-mode
	grep -q "NOT-EQUIVALENT (exit 1): the designs differ at u_lane.u_fill.u_hist1.u_macro.A_MEN" \
	  $(MUTANT_BUILD)/lane6_any_mode/eq.log
	grep -q "NOT-EQUIVALENT (exit 1): the designs differ at u_lane.u_fill.u_hist1.u_macro.B_MEN" \
	  $(MUTANT_BUILD)/top107_any_mode/eq.log

# SEQUENTIAL PROOFS
# Each job holds the RTL and the mutant side by side from the same power-up
# state, or from any state that a reset at the start makes equal. Each solver
# is single-threaded, so make -j4 runs four at a time.
MUTANT_FORMAL_RUNS = lane106:proof:lane106:pass top91:proof:top91:pass top99:proof:top99:pass \
  top105:proof:top105:pass top1:proof:top1:pass top1:row_step:top1:pass top1:arith:top1:pass
MUTANT_FORMAL_BAD = lane106:no_reset:lane106:fail top91:reached:top91_reached:fail \
  top99:short_reset:top99:fail top105:no_reset:top105:fail top1:early_beat:top1:fail

mutant_word = $(word $(2),$(subst :, ,$(1)))
mutant_run_name = $(call mutant_word,$(1),1)_$(call mutant_word,$(1),2)

mutant-formal: $(foreach run,$(MUTANT_FORMAL_RUNS),mutant-formal-$(call mutant_run_name,$(run)))
mutant-formal-selftest: $(foreach run,$(MUTANT_FORMAL_BAD),mutant-formal-$(call mutant_run_name,$(run)))

define mutant_formal_rule
.PHONY: mutant-formal-$(call mutant_run_name,$(1))
mutant-formal-$(call mutant_run_name,$(1)):
	$(MUTANT_FORMAL) $(call mutant_word,$(1),1) $(call mutant_word,$(1),2) $(call mutant_word,$(1),3) \
	  $(MUTANT_BUILD)/$(call mutant_run_name,$(1)) $(call mutant_word,$(1),4)
endef

$(foreach run,$(MUTANT_FORMAL_RUNS) $(MUTANT_FORMAL_BAD),$(eval $(call mutant_formal_rule,$(run))))
