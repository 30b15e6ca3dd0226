.PHONY: views views-lane views-top views-selftest

# HAND-OFF VIEWS
# The views read the refilled databases without rebuilding them, so run lane-refill and top-refill first.
# Each view is read back in the recipe that writes it, and a view that fails is deleted.
VIEWS = $(BUILD)/views
VIEW_THREADS ?= 4
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift atspeed
VIEW_PYTHON = $(or $(PYTHON_EXE),python3)
VIEW_CHECK = $(VIEW_PYTHON) $(PROJECT_DIR)/flow/views/check_views.py
VIEW_LAYER_MAP = $(IHP_PLATFORM)/sg13g2.map
VIEW_SCRIPTS = $(wildcard flow/views/*) flow/common/abstract.tcl flow/common/abstract_lef.tcl flow/fill/ground_fill.tcl tools/tools.mk

# EXTRACTION CORNERS
# Capacitance moves by the 12% that sign-off puts on the slow and fast corners. Metal resistance moves by
# the 17% between the kit's nominal and its max and min extraction decks. Via resistance stays as in the LEF.
VIEW_RULES = $(IHP_PLATFORM)/IHP_rcx_patterns.rules
VIEW_RC_slow = --resistance 1.17 --capacitance 1.12
VIEW_RC_typ = --resistance 1 --capacitance 1
VIEW_RC_fast = --resistance 0.83 --capacitance 0.88

# FILL
# Floating fill lies between the layout without fill and the fill grounded. The slow corner takes the fill grounded,
# which slows every path most, and the fast corner the layout without fill, which leaves hold paths fastest. The
# typical corner keeps the fill grounded.
VIEW_FILL_slow = 1
VIEW_FILL_typ = 1
VIEW_FILL_fast = 0

# LEVELS
VIEW_ODB_glm_lane = $(LANE_BUILD)/refill/10_refill.odb
VIEW_GDS_glm_lane = $(LANE_BUILD)/refill/10_refill.gds
VIEW_SDC_glm_lane = $(LANE_SDC)
VIEW_LIBS_glm_lane_slow = $(SLOW_LIBS)
VIEW_LIBS_glm_lane_typ = $(TYP_LIBS)
VIEW_LIBS_glm_lane_fast = $(FAST_LIBS)

# The top times its lanes by their hand-off views of the same corner.
VIEW_ODB_glm_top = $(TOP_BUILD)/refill/10_refill.odb
VIEW_GDS_glm_top = $(TOP_BUILD)/refill/10_refill.gds
VIEW_SDC_glm_top = $(TOP_SDC)
VIEW_LIBS_glm_top_slow = $(filter $(IHP_PLATFORM)/lib/%,$(SLOW_LIBS)) $(VIEWS)/glm_lane/glm_lane_slow.lib
VIEW_LIBS_glm_top_typ = $(filter $(IHP_PLATFORM)/lib/%,$(TYP_LIBS)) $(VIEWS)/glm_lane/glm_lane_typ.lib
VIEW_LIBS_glm_top_fast = $(filter $(IHP_PLATFORM)/lib/%,$(FAST_LIBS)) $(VIEWS)/glm_lane/glm_lane_fast.lib
VIEW_NEEDS_glm_top = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/glm_lane/glm_lane_$(corner).lib)

# The inputs are listed first, so that a missing database fails instead of leaving an empty stamp.
define view_stamp
	@ls $(STAMP_FILES) > /dev/null
	$(update_stamp)
endef

# $(call view_level,LEVEL)
define view_level
$(1)_VIEW = $(VIEWS)/$(1)
$(1)_WORK = $(VIEWS)/$(1)/work
$(1)_STAMPS = $(VIEWS)/$(1)/work/stamps
$(1)_VIEW_FILES = $$(addprefix $$($(1)_VIEW)/$(1),.gds .lef .v _pg.v \
  $$(foreach corner,$(VIEW_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$(VIEW_MODES),_$$(mode).sdc))

$$($(1)_STAMPS)/design.sum $$($(1)_STAMPS)/gds.sum: STAMP_TEXT =
$$($(1)_STAMPS)/design.sum: STAMP_FILES = $$(VIEW_ODB_$(1)) $$(VIEW_SCRIPTS)
$$($(1)_STAMPS)/gds.sum: STAMP_FILES = $$(VIEW_GDS_$(1)) $$(VIEW_LAYER_MAP) $$(VIEW_SCRIPTS)
$$($(1)_STAMPS)/spef.sum: STAMP_FILES = $$(VIEW_ODB_$(1)) $$(VIEW_RULES) $$(VIEW_SCRIPTS)
$$($(1)_STAMPS)/spef.sum: STAMP_TEXT = $$(foreach corner,$(VIEW_CORNERS),$$(corner) $$(VIEW_RC_$$(corner)) fill $$(VIEW_FILL_$$(corner)))
$$($(1)_STAMPS)/timing.sum: STAMP_FILES = $$(VIEW_SDC_$(1)) $$(sort $$(foreach corner,$(VIEW_CORNERS),$$(VIEW_LIBS_$(1)_$$(corner)))) \
  $$(VIEW_SCRIPTS)
$$($(1)_STAMPS)/timing.sum: STAMP_TEXT = $(VIEW_MODES)
$$($(1)_STAMPS)/timing.sum: $$(VIEW_NEEDS_$(1))
$$($(1)_STAMPS)/%.sum: FORCE
	$$(view_stamp)

# DESIGN
# Names, ports and connections of the database, which every read-back compares with.
$$($(1)_WORK)/design.dump: $$($(1)_STAMPS)/design.sum
	DESIGN_ODB=$$(VIEW_ODB_$(1)) DESIGN_DUMP=$$@ $$(PNR) flow/views/dump_design.tcl > $$($(1)_WORK)/design.log 2>&1 \
	  || { tail -20 $$($(1)_WORK)/design.log; exit 1; }
	$$(VIEW_CHECK) wrapper $$@ $$($(1)_WORK)/wrapper.v

# LAYOUT
$$($(1)_VIEW)/$(1).lef: $$($(1)_WORK)/design.dump
	DESIGN_ODB=$$(VIEW_ODB_$(1)) ABSTRACT_LEF=$$@ $$(PNR) flow/common/abstract_lef.tcl > $$($(1)_WORK)/lef.log 2>&1 \
	  || { tail -20 $$($(1)_WORK)/lef.log; exit 1; }
	$$(VIEW_CHECK) lef $$< $$@

$$($(1)_VIEW)/$(1).gds: $$($(1)_STAMPS)/gds.sum $$($(1)_VIEW)/$(1).lef
	cp $$(VIEW_GDS_$(1)) $$@
	$$(VIEW_CHECK) gds $$@ $$($(1)_VIEW)/$(1).lef $$(VIEW_LAYER_MAP)

# NETLISTS
$$($(1)_VIEW)/$(1).v: $$($(1)_WORK)/design.dump
	NETLIST_SUPPLIES=0 DESIGN_ODB=$$(VIEW_ODB_$(1)) DESIGN_NETLIST=$$@ $$(PNR) flow/views/netlist.tcl \
	  > $$($(1)_WORK)/netlist.log 2>&1 || { tail -20 $$($(1)_WORK)/netlist.log; exit 1; }
	$$(VIEW_CHECK) netlist $$< $$@

$$($(1)_VIEW)/$(1)_pg.v: $$($(1)_WORK)/design.dump
	NETLIST_SUPPLIES=1 DESIGN_ODB=$$(VIEW_ODB_$(1)) DESIGN_NETLIST=$$@ $$(PNR) flow/views/netlist.tcl \
	  > $$($(1)_WORK)/netlist_pg.log 2>&1 || { tail -20 $$($(1)_WORK)/netlist_pg.log; exit 1; }
	$$(VIEW_CHECK) netlist --supplies $$< $$@

# PARASITICS
$$(foreach corner,$(VIEW_CORNERS),$$($(1)_VIEW)/$(1)_$$(corner).spef): $$($(1)_VIEW)/$(1)_%.spef: \
  $$($(1)_STAMPS)/spef.sum $$($(1)_WORK)/design.dump
	$$(VIEW_PYTHON) flow/views/corner_rules.py $$(VIEW_RULES) $$($(1)_WORK)/$$*.rules $$(VIEW_RC_$$*)
	DESIGN_ODB=$$(VIEW_ODB_$(1)) EXTRACTION_RULES=$$($(1)_WORK)/$$*.rules EXTRACT_FILL=$$(VIEW_FILL_$$*) DESIGN_SPEF=$$@ \
	  $$(PNR) flow/views/extract.tcl > $$($(1)_WORK)/spef_$$*.log 2>&1 || { tail -20 $$($(1)_WORK)/spef_$$*.log; exit 1; }
	$$(VIEW_CHECK) spef $$($(1)_WORK)/design.dump $$@

# TIMING
# Each corner is written in a session of its own. With several loaded, the fast view would take the slow
# clock-to-output. The SDC leaves out set_driving_cell, whose slow driver would be counted into every arc, and
# leaves scan_en and test_mode free as the flow does, so that the views carry their arcs for shift.
$$($(1)_WORK)/liberty.sdc: $$($(1)_STAMPS)/timing.sum
	grep -v set_driving_cell $$(VIEW_SDC_$(1)) > $$@

$$(foreach corner,$(VIEW_CORNERS),$$($(1)_VIEW)/$(1)_$$(corner).lib): $$($(1)_VIEW)/$(1)_%.lib: \
  $$($(1)_WORK)/liberty.sdc $$($(1)_VIEW)/$(1)_%.spef $$($(1)_VIEW)/$(1).lef
	LIB_FILES="$$(VIEW_LIBS_$(1)_$$*)" CORNER=$$* RC_SCRIPT=$$(IHP_PLATFORM)/setRC.tcl CLOCK_TREE_BUILT=1 \
	  DESIGN_ODB=$$(VIEW_ODB_$(1)) DESIGN_SDC=$$< DESIGN_SPEF=$$($(1)_VIEW)/$(1)_$$*.spef MODEL_LIB=$$@ \
	  $$(PNR) flow/common/abstract.tcl > $$($(1)_WORK)/liberty_$$*.log 2>&1 || { tail -20 $$($(1)_WORK)/liberty_$$*.log; exit 1; }
	$$(VIEW_CHECK) liberty $$($(1)_WORK)/design.dump $$@
	TECH_LEF=$$(TECH_LEF) VIEW_LEF=$$($(1)_VIEW)/$(1).lef VIEW_LIB=$$@ VIEW_SDC=$$< \
	  WRAPPER=$$($(1)_WORK)/wrapper.v WRAPPER_TOP=$(1)_view_check \
	  $$(PNR) flow/views/link_view.tcl > $$($(1)_WORK)/link_$$*.log 2>&1 || { tail -20 $$($(1)_WORK)/link_$$*.log; exit 1; }
	grep -E "^link" $$($(1)_WORK)/link_$$*.log

# MODES
# The mode's SDC as written must time the layout as the project's SDC does in that mode.
$$(foreach mode,$(VIEW_MODES),$$($(1)_VIEW)/$(1)_$$(mode).sdc): $$($(1)_VIEW)/$(1)_%.sdc: \
  $$($(1)_STAMPS)/timing.sum $$($(1)_VIEW)/$(1)_typ.spef
	SIGNOFF_MODE=$$* LIB_FILES="$$(VIEW_LIBS_$(1)_typ)" RC_SCRIPT=$$(IHP_PLATFORM)/setRC.tcl DESIGN_ODB=$$(VIEW_ODB_$(1)) \
	  DESIGN_SPEF=$$($(1)_VIEW)/$(1)_typ.spef MODE_SOURCE=$$(VIEW_SDC_$(1)) MODE_SDC=$$@ \
	  MODE_REPORT=$$($(1)_WORK)/$$*_source.txt $$(PNR) flow/views/mode_sdc.tcl > $$($(1)_WORK)/sdc_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_WORK)/sdc_$$*.log; exit 1; }
	LIB_FILES="$$(VIEW_LIBS_$(1)_typ)" RC_SCRIPT=$$(IHP_PLATFORM)/setRC.tcl DESIGN_ODB=$$(VIEW_ODB_$(1)) \
	  DESIGN_SPEF=$$($(1)_VIEW)/$(1)_typ.spef MODE_SOURCE=$$@ MODE_REPORT=$$($(1)_WORK)/$$*_view.txt \
	  $$(PNR) flow/views/mode_sdc.tcl > $$($(1)_WORK)/sdc_$$*_view.log 2>&1 || { tail -20 $$($(1)_WORK)/sdc_$$*_view.log; exit 1; }
	diff $$($(1)_WORK)/$$*_source.txt $$($(1)_WORK)/$$*_view.txt
	echo "sdc $$@: PASS, $$$$(head -n 1 $$($(1)_WORK)/$$*_view.txt)"
endef

$(eval $(call view_level,glm_lane))
$(eval $(call view_level,glm_top))

$(VIEWS)/%: PNR_THREADS = $(VIEW_THREADS)

views-lane: $(glm_lane_VIEW_FILES)
views-top: $(glm_top_VIEW_FILES)
views: views-lane views-top
	@cd $(VIEWS) && du -b $(glm_lane_VIEW_FILES:$(VIEWS)/%=%) $(glm_top_VIEW_FILES:$(VIEWS)/%=%)

# SELF-TEST
# Each read-back is given a copy of a lane view with one fault in it, and must fail on that fault.
views-selftest: views-lane
	VIEW_CHECK="$(VIEW_CHECK)" PNR="$(PNR)" TECH_LEF=$(TECH_LEF) LAYER_MAP=$(VIEW_LAYER_MAP) \
	  RC_SCRIPT=$(IHP_PLATFORM)/setRC.tcl LIB_FILES="$(VIEW_LIBS_glm_lane_typ)" DESIGN_ODB=$(VIEW_ODB_glm_lane) \
	  flow/views/selftest.sh $(VIEWS)/glm_lane $(BUILD)/views_selftest

# INTEGRATION TABLES
# The outline, tap and pin tables of the integration notes are written from the top's database, and the
# committed copy must match them.
INTEGRATION_TABLES = $(PROJECT_DIR)/doc/integration_tables.rst
.PHONY: integration-tables integration-tables-check
integration-tables: $(TOP_BUILD)/eco/7_eco.gds
	TOP_ODB=$(TOP_BUILD)/eco/7_eco.odb TABLES_RST=$(INTEGRATION_TABLES) $(PNR) flow/views/integration_tables.tcl

integration-tables-check: $(TOP_BUILD)/eco/7_eco.gds
	mkdir -p $(VIEWS)/glm_top
	TOP_ODB=$(TOP_BUILD)/eco/7_eco.odb TABLES_RST=$(VIEWS)/glm_top/integration_tables.rst $(PNR) flow/views/integration_tables.tcl
	diff -q $(INTEGRATION_TABLES) $(VIEWS)/glm_top/integration_tables.rst

views: integration-tables-check
