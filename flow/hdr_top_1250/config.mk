# hdr_top layout settings, 1.25 GHz grade
# Those of the 1.1 GHz top, with the grade's constraints, netlist and lane.
# The outline follows the grade's lane abstract, as there.

include $(dir $(lastword $(MAKEFILE_LIST)))../hdr_top/config.mk
GRADE_TOP_DIR = $(PROJECT_DIR)/flow/hdr_top_1250

export SDC_FILE = $(GRADE_TOP_DIR)/hdr_top_func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/hdr_top_1250/synth/hdr_top.v
export ADDITIONAL_GDS = $(BUILD_DIR)/hdr_lane_1250/final/hdr_lane.gds
