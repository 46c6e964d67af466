# hdr_lane layout settings, 1.25 GHz grade
# Those of the 1.1 GHz lane, with the grade's constraints, netlist and
# outline.

include $(dir $(lastword $(MAKEFILE_LIST)))../hdr_lane/config.mk
GRADE_LANE_DIR = $(PROJECT_DIR)/flow/hdr_lane_1250

export SDC_FILE = $(GRADE_LANE_DIR)/hdr_lane_func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/hdr_lane_1250/synth/hdr_lane.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Floorplan
# The outline is sized from the synthesized cells, their scan flops and the
# memories at 52% utilization, near 1:1.4 (outline.tcl, before the floorplan).
-include $(BUILD_DIR)/hdr_lane_1250/outline.mk
