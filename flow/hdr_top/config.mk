# hdr_top layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build
TOP_DIR = $(PROJECT_DIR)/flow/hdr_top
-include $(BUILD_DIR)/common/memories.mk
include $(PROJECT_DIR)/flow/common/platform.mk

export DESIGN_NAME = hdr_top
export DESIGN_NICKNAME = hdr_top
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/hdr_top/synth/hdr_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Constraints
# The flow drops SDC_FILE after synthesis, so the clock tree step reads
# the same file under a name of its own.
export SDC_FILE = $(TOP_DIR)/hdr_top_func.sdc
export TOP_SDC = $(SDC_FILE)

# The core reset is asynchronous and bound by set_max_delay alone, without
# an input delay
export ASYNCHRONOUS_INPUTS = rst_n

# Lanes, hardened: the routed lane's views, or those of the placed lane
# while the routed one is not built (LANE_VIEW_DIR, set by the Makefile)
LANE_VIEW_DIR ?= $(BUILD_DIR)/hdr_lane/final
LANE_LEF ?= $(LANE_VIEW_DIR)/hdr_lane.lef
LANE_SLOW_LIB ?= $(LANE_VIEW_DIR)/hdr_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEW_DIR)/hdr_lane_fast.lib
LANE_TYP_LIB ?= $(LANE_VIEW_DIR)/hdr_lane_typical.lib
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_SLOW_LIB)
export SLOW_LIB_FILES += $(LANE_SLOW_LIB)
export FAST_LIB_FILES += $(LANE_FAST_LIB)
export TYP_LIB_FILES += $(LANE_TYP_LIB)

# Wire values, with resistance on the mesh layers
export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl

# Floorplan
# The outline follows the lane's abstract (104 x 146 um as planned, where
# none is read). Four lanes stand in a row on the north side
# with 10 um channels, over a spine that holds the top's logic and
# memories:
#   width   4 lanes + 3 x 10 um channels + 2 x 5 um at the ends
#   height  1 lane + spine + 2 um halo under the lanes + 2 x 1.08 um margins
# rounded up to 0.432 um in x and 2.16 um in y, the grids of the macro
# origins. The spine's height is set by wiring, not by area: some 1,300
# nets cross its middle (the 512-bit read and write data and the lanes'
# links). The memories stand upright, 42 um tall, away from the middle, so
# the crossing buses keep the spine's full height there; 50 um is the least
# that keeps the middle under 80% use. The memories were first laid on
# their side, which leaves their pins no way in for the router, and at
# 50 um the global routes of that floorplan overflowed by 93 tracks at the
# staging memories' edges, and by 16 at 54 um.
SPINE_HEIGHT ?= 54
LANE_SIZE := $(or $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LANE_LEF) 2>/dev/null),104 146)
DIE_SIZE := $(shell echo $(LANE_SIZE) | awk 'function up(x, p) {n = int(x / p); if (n * p < x - 1e-6) n++; return n * p} \
  {w = up(4 * $$1 + 3 * 10 + 2 * 5, 0.432); h = up($$2 + $(SPINE_HEIGHT) + 2 + 2 * 1.08, 2.16); printf "%.3f %.3f %.3f %.3f", w, h, w - 1.08, h - 1.08}')
export DIE_AREA = 0 0 $(word 1,$(DIE_SIZE)) $(word 2,$(DIE_SIZE))
export CORE_AREA = 1.08 1.08 $(word 3,$(DIE_SIZE)) $(word 4,$(DIE_SIZE))
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# Pins, placed after the lanes, whose places they follow
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl

# Power grid
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Placement, then a setup repair on the placed wires
# Cells swell where global routes would fill 90% of a layer, not all of it: at the default, the
# buses that cross the middle of the spine ran a track or two over the reserve of M2, M4 and M6
# in some 30 gcells between the staging memories once the repairs after global routing were in.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl

# Routing M2 to M7; M8 and M9 carry only the mesh
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl

# Clock tree, routing and finish
include $(TOP_DIR)/backend.mk
