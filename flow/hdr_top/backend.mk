# hdr_top settings from the clock tree on

# Constraints of the later stages
# The flow drops SDC_FILE after synthesis, so the clock tree step reads the
# layout constraints under names of their own.
export TOP_FUNC_SDC = $(SDC_FILE)
export TOP_LAYOUT_SDC = $(TOP_DIR)/hdr_top_layout.sdc
export TOP_FLOW_DIR = $(TOP_DIR)

# Clock tree
# The lanes stay on the tree and the builder brings their clock pins in
# ahead of the spine's registers by the lanes' own insertion delay, which
# their timing views give (190 to 230 ps at SS). The memories' clock pins
# come off before the tree and hang on the register tree after it. LVT
# buffers and clock wires estimated on M5 keep the spine's latency near the
# lanes' internal delay plus the run from the south edge to the lane pins.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -apply_ndr none -max_skew 50
export PRE_CTS_TCL = $(TOP_DIR)/memory_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Timing repair
# Hold is repaired with 15 ps in hand, as in the lane, since sign-off reads
# a routed block's hold a few ps worse than the flow's own extraction.
export HOLD_SLACK_MARGIN = 15

# Routing and finish
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
# The routed lane's layout goes into the top's GDS in the flow's merge.
export ADDITIONAL_GDS = $(BUILD_DIR)/hdr_lane/final/hdr_lane.gds

# Post-route repair
# The routed database is repaired where setup misses zero or hold misses
# 5 ps on the flow's own extraction, since sign-off has read hold up to 3 ps
# worse. With nothing below those aims the database passes unchanged.
export ECO_LAYOUT_SDC = $(TOP_LAYOUT_SDC)
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
