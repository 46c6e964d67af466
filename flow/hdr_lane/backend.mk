# hdr_lane settings from the clock tree on

# Constraints of the later stages
# The flow drops SDC_FILE after synthesis, so the clock tree step reads the
# layout constraints under names of its own.
export LANE_FUNC_SDC = $(SDC_FILE)
export LANE_LAYOUT_SDC = $(LANE_DIR)/hdr_lane_layout.sdc
export FLOW_COMMON_DIR = $(PROJECT_DIR)/flow/common
export LAYER_PARASITICS_FILE = $(LANE_DIR)/parasitics.tcl

# Clock tree
# LVT buffers bring the lane's own insertion delay to about 215 ps at SS,
# against about 280 ps with RVT ones. The skew bound keeps the tree from
# spending skew on data paths, since the port registers must stay near the
# mean arrival; 50 ps leaves the builder its reserve for legalizing and
# routing. The trunk gets its rule after the tree (post_cts.tcl).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -apply_ndr none -max_skew 50
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/macro_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl

# Timing repair
# Hold is repaired with 15 ps in hand. Sign-off read the first routed
# lane's hold 3 ps worse than the flow's own extraction did, and flat
# timing of the top reads a block's hold some 5 ps worse again.
export HOLD_SLACK_MARGIN = 15

# Post-route repair
# The routed database is repaired where setup misses zero or hold misses
# 5 ps on the flow's own extraction, since sign-off has read hold up to 3 ps
# worse. With nothing below those aims the database passes unchanged.
export ECO_LAYOUT_SDC = $(LANE_LAYOUT_SDC)
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
