PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW = $(PROJECT_DIR)/flow/glm_lane
COMMON_FLOW = $(PROJECT_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HIST_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
TABLE_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = glm_lane
export DESIGN_NICKNAME = glm_lane
export SDC_FILE = $(PROJECT_DIR)/constraints/glm_lane.sdc
export LANE_SDC = $(SDC_FILE)
export NUM_CORES = 8

# MACROS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HIST_MACRO).lef $(SRAM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(HIST_MACRO).gds $(SRAM_DIR)/gds/$(TABLE_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HIST_MACRO)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HIST_MACRO)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(HIST_MACRO)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# CELLS
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Only the plain reset flop is mapped, so that every register has a scan twin of the same size.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# FLOORPLAN
# 2,356 sites across and 304 rows put the cells after scan swap and the macros at 53% of the core, in an
# outline that makes the die 1:4.04, 1316.16 by 5310.96 um (specification, Floorplan).
export DIE_AREA = 0 0 1150.08 1164.24
export CORE_AREA = 9.6 7.56 1140.48 1156.68
export MAKE_TRACKS = $(LANE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(LANE_FLOW)/channels.tcl
export TAPCELL_TCL = $(LANE_FLOW)/rows.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
# Global placement counts a free site beside each cell, which thins the arithmetic of the interpolation and the
# curve fit, whose own wires otherwise fill the gcells they sit in.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/edge_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/free_edge_registers.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export TNS_END_PERCENT = 100

# CLOCK TREE AND REPAIR
# The fanout limit of 8 binds the leaves, and the skew bound keeps the tree from spending skew on timing.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/port_diodes.tcl
