# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8

# $(call synthesize,DESIGN,RTL_FILES,SDC,OUT_DIR,LIBS,DONT_USE)
define synthesize
	mkdir -p $(4)
	env DESIGN_NAME=$(1) RTL_FILES="$(abspath $(2))" SDC_FILE=$(abspath $(3)) SYNTH_DIR=$(abspath $(4)) \
	  SYNTH_LIBS="$(5)" DONT_USE_CELLS="$(6)" NUM_CORES=$(SYNTH_THREADS) \
	  TECH_LEF=$(IHP_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(GATESYN) $(PROJECT_DIR)/tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]" $(4)/synth.log
endef

# PLACE AND ROUTE
# The flow's stages run on laypnr, which takes OpenROAD's command line and Tcl.
LAYPNR ?= $(shell command -v laypnr)
export OPENROAD_EXE := $(LAYPNR)
PNR_THREADS ?= 8
PNR = $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# PICTURES
# laypnr draws nothing, so pictures come from openroad reading DEF.
VIEWER ?= $(shell command -v openroad)
VIEW = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(PNR_THREADS) -exit

# EQUIVALENCE
EQ_THREADS ?= 8

# $(call prove_equal,TOP,NETLIST,WORK_DIR,STAGES_DIR,LIBS,RTL_FILES)
define prove_equal
	EQ_THREADS=$(EQ_THREADS) $(PROJECT_DIR)/tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5) -- $(6) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	grep Verdict $(3).log
endef
