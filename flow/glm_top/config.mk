export DESIGN_NAME = glm_top
export DESIGN_NICKNAME = glm_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GLM_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
GLM_BUILD ?= $(GLM_ROOT)/build

export NUM_CORES ?= 4

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(GLM_BUILD)/glm_top/synth/glm_top.v
export SDC_FILE = $(GLM_ROOT)/constraints/glm_top.sdc

# LANE VIEWS
LANE_VIEWS ?= $(GLM_BUILD)/glm_lane/abstract
export ADDITIONAL_LEFS = $(LANE_VIEWS)/glm_lane.lef
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/glm_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/glm_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(LANE_VIEWS)/glm_lane_typ.lib
export CORNERS = slow fast

# CELLS
# Only the plain reset flop is mapped, so that every register has a scan twin
# of the same size.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/dont_use.tcl
# The lane's track plan, so that the lanes' pins land on the top's tracks.
export MAKE_TRACKS = $(GLM_ROOT)/flow/glm_lane/tracks.tcl
# The outline follows the lane's size. Across: a 125 um spine (40 um for the
# ring and 85 um of core, kept for the buses of two lanes and their
# repeaters), the lane and a 40 um strip. Up: 52 um at each short edge for the
# tap bars and the drop of the trunks under the inner bar, four lanes, two
# 40 um channels and a 470 um band that holds all the top's logic. The
# specification derives each size (Floorplan).
SPINE = 125.28
STRIP = 40.8
BAND = 470
CHANNEL = 40
EDGE = 52
LANE_SIZE := $(or $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LANE_VIEWS)/glm_lane.lef 2>/dev/null),1150.08 1164.24)
DIE_SIZE := $(shell echo $(LANE_SIZE) | awk '{printf "%.2f %.2f", $(SPINE) + $$1 + $(STRIP), 2 * $(EDGE) + 4 * $$2 + 2 * $(CHANNEL) + $(BAND)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 40.32 $(EDGE) $(shell echo $(DIE_SIZE) | awk '{printf "%.2f %.2f", $$1 - $(STRIP), $$2 - $(EDGE)}')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/trunks.tcl

# SCAN
# Chains 0 to 15 pass through the lanes in the RTL. After the lane, each one
# runs through a segment of the top's flops near the lane's scan pins, long
# enough to bring it to the mean length, and the rest of the top's flops make
# chains 16 to 19. The stitch runs once the cells are placed, because the pins
# are fixed at the floorplan and the pass without them is skipped. The lane's
# chain lengths come from the file that the lane's own stitch leaves.
export POST_FLOORPLAN_TCL = $(GLM_ROOT)/flow/common/scan_swap.tcl
export SCAN_STITCH_TCL = $(GLM_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_ports.tcl
export SCAN_IN_PORTS = scan_in[16] scan_in[17] scan_in[18] scan_in[19]
export SCAN_OUT_PORTS = scan_out[16] scan_out[17] scan_out[18] scan_out[19]
export SCAN_LANE_CHAINS ?= $(GLM_BUILD)/glm_lane/orfs/results/ihp-sg13g2/glm_lane/base/scan_chains.txt

# The synchronizer's second stage resets the whole unit. Scanned, it would
# reset every chain in the middle of a shift, so both stages stay plain flops.
export SCAN_SKIP_INSTANCES = u_reset_sync.*

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven placement keeps the expansion's long divider steps together.
# Without it they spread towards the lanes and missed by 0.9 ns.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# CLOCK TREE AND REPAIR
# Leaves take at most the fanout limit of 8. The lanes' clock pins carry their
# own insertion delay, so the tree delays the top's flops to the lanes' flops.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/lane_diodes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
