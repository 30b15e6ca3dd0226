.PHONY: memory-fold memory-fold-selftest

# TEST READ DATA OF THE MEMORY WRAPPERS
# The wrappers run with the kit's memory models in the four-state simulator. The self-test corrupts one expected
# word, and that run must fail.
FOLD_BUILD = $(BUILD)/memory_fold
FOLD_SRAM = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
FOLD_FILES = rtl/glm_hist_ram.sv rtl/glm_lut_ram.sv $(FOLD_SRAM) tests/memory_fold/memory_fold_tb.sv

memory-fold:
	tools/four_state_sim.sh $(FOLD_BUILD)/clean.log memory_fold_tb $(FOLD_FILES)

memory-fold-selftest:
	! tools/four_state_sim.sh $(FOLD_BUILD)/corrupt.log memory_fold_tb $(FOLD_FILES) +corrupt=1
	grep -q "MISMATCH" $(FOLD_BUILD)/corrupt.log
