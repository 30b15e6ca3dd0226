# FINAL NETLIST EQUIVALENCE
# Reads the Makefile's variables, so it is included after flow/glm_top/top.mk.
# The targets name no layout file as a prerequisite, so that a proof never starts a layout build.
.PHONY: eq-final eq-lane-final eq-top-final eq-final-selftest

EQ_FINAL = $(BUILD)/eq_final
EQ_FINAL_THREADS ?= 4
EQ_SELFTEST_BUDGET_S ?= 120
EQ_SWAP_GATE = $(PROJECT_DIR)/signoff/scripts/swap_gate.py
EQ_WRITE_NETLIST = $(PROJECT_DIR)/flow/common/write_netlist.tcl

eq-final eq-lane-final eq-top-final eq-final-selftest: EQ_THREADS = $(EQ_FINAL_THREADS)
eq-final eq-lane-final eq-top-final eq-final-selftest: PNR_THREADS = $(EQ_FINAL_THREADS)

# $(call write_final_netlist,ODB,NETLIST)
define write_final_netlist
	@test -f $(1) || { echo "FAIL $(1) is missing"; exit 1; }
	mkdir -p $(dir $(2))
	DESIGN_ODB=$(1) DESIGN_NETLIST=$(2) $(PNR) $(EQ_WRITE_NETLIST)
endef

# LANE
# The registers that the sign-off RTL check leaves to simulation must be among those proved.
EQ_LANE_ODB = $(LANE_BUILD)/fill_eco/9_fill_eco.odb
EQ_LANE_REGISTERS = u_apply.cor_pixel u_apply.upper_row u_apply.lower_row

eq-lane-final:
	$(call write_final_netlist,$(EQ_LANE_ODB),$(EQ_FINAL)/glm_lane/glm_lane_final.v)
	EQ_PAIRED=1 EQ_REGISTERS="$(EQ_LANE_REGISTERS)" \
	  $(call prove_equal,glm_lane,$(EQ_FINAL)/glm_lane/glm_lane_final.v,$(EQ_FINAL)/glm_lane/eq,$(LANE_BUILD)/synth/stages,$(SLOW_LIBS),$(LANE_RTL))
	cat $(EQ_FINAL)/glm_lane/eq/summary.txt

# TOP
# The lanes are boxes here, known by their slow view, and compared at their pins.
EQ_TOP_ODB = $(TOP_BUILD)/fill_eco/9_fill_eco.odb
EQ_TOP_REGISTERS = $(foreach column,0 1 2 3,u_lut_expand.g_column[$(column)].term) u_lut_expand

eq-top-final:
	$(call write_final_netlist,$(EQ_TOP_ODB),$(EQ_FINAL)/glm_top/glm_top_final.v)
	@test -f $(LANE_VIEW_SLOW) || { echo "FAIL $(LANE_VIEW_SLOW) is missing"; exit 1; }
	EQ_PAIRED=1 EQ_REGISTERS="$(EQ_TOP_REGISTERS)" \
	  $(call prove_equal,glm_top,$(EQ_FINAL)/glm_top/glm_top_final.v,$(EQ_FINAL)/glm_top/eq,$(TOP_BUILD)/synth/stages,$(TOP_SLOW_LIBS),$(TOP_RTL))
	cat $(EQ_FINAL)/glm_top/eq/summary.txt

eq-final: eq-lane-final eq-top-final

# SELF-TEST
# A copy of each final netlist with one gate swapped in the fan-in of a hard register must fail its proof at
# that register. The top's copy ends without an answer after the whole budget, so the test gives it less.
EQ_SELFTEST = $(EQ_FINAL)/selftest
EQ_LANE_BAD = u_apply.cor_pixel[4]
EQ_TOP_BAD = u_lut_expand.g_column[2].term[3]

eq-final-selftest:
	$(call write_final_netlist,$(EQ_LANE_ODB),$(EQ_SELFTEST)/glm_lane_final.v)
	$(EQ_SWAP_GATE) $(EQ_SELFTEST)/glm_lane_final.v $(EQ_SELFTEST)/glm_lane_swapped.v --register '$(EQ_LANE_BAD)'
	EQ_PAIRED=1 EQ_EXPECT_DIFFERENCE='$(EQ_LANE_BAD)' \
	  $(call prove_equal,glm_lane,$(EQ_SELFTEST)/glm_lane_swapped.v,$(EQ_SELFTEST)/glm_lane,$(LANE_BUILD)/synth/stages,$(SLOW_LIBS),$(LANE_RTL))
	cat $(EQ_SELFTEST)/glm_lane/summary.txt
	$(call write_final_netlist,$(EQ_TOP_ODB),$(EQ_SELFTEST)/glm_top_final.v)
	$(EQ_SWAP_GATE) $(EQ_SELFTEST)/glm_top_final.v $(EQ_SELFTEST)/glm_top_swapped.v --register '$(EQ_TOP_BAD)'
	EQ_PAIRED=1 EQ_EXPECT_DIFFERENCE='$(EQ_TOP_BAD)' EQ_BUDGET_S=$(EQ_SELFTEST_BUDGET_S) \
	  $(call prove_equal,glm_top,$(EQ_SELFTEST)/glm_top_swapped.v,$(EQ_SELFTEST)/glm_top,$(TOP_BUILD)/synth/stages,$(TOP_SLOW_LIBS),$(TOP_RTL))
	cat $(EQ_SELFTEST)/glm_top/summary.txt
