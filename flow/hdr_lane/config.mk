# hdr_lane layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build
LANE_DIR = $(PROJECT_DIR)/flow/hdr_lane
-include $(BUILD_DIR)/common/memories.mk
include $(PROJECT_DIR)/flow/common/platform.mk

export DESIGN_NAME = hdr_lane
export DESIGN_NICKNAME = hdr_lane
export SDC_FILE = $(LANE_DIR)/hdr_lane_func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/hdr_lane/synth/hdr_lane.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Floorplan
# The core holds the synthesized cells, with their flops swapped for scan
# flops, and the eight memories at 52% utilization, as a rectangle of 1:1.4:
#   cells   4,253 um2 synthesized + 7,492 flops x 0.073 um2 for scan = 4,799 um2
#   macros  4 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 4,254 um2
#   core    (4,799 + 4,254) / 0.52 = 17,410 um2
#           111.51 x 156.06 um = 17,402 um2 (2,065 sites by 578 rows)
# A margin of 1.08 um keeps the supply straps off the pins at the die edge.
export DIE_AREA = 0 0 113.67 158.22
export CORE_AREA = 1.08 1.08 112.59 157.14
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LANE_DIR)/pins.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# Keep-outs round the memories, for their pins on the inner side
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Routing M2 to M5, M1 staying inside the cells and rails
export MAX_ROUTING_LAYER = M5

# Placement
# Cells swell where global routes would fill 90% of a layer, not all of
# it: at the default of 100%, M2 ran a few tracks over its share among the
# unpacker's multipliers, in the middle of the lane.
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_DETAIL_PLACE_TCL = $(LANE_DIR)/post_place.tcl

# Clock tree, routing and finish
include $(LANE_DIR)/backend.mk
