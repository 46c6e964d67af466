# Top floorplan targets

set targets {}

# Spine rows and halos
# The spine's height is set by the wires that cross it, so its cells fill
# only about a fifth of its rows.
dict set targets row_utilization {0.15 0.25}
dict set targets halo 2.0

# Lanes
# The core stands 1.08 um inside the die, and the lanes' south edge is
# rounded down to the 2.16 um grid of macro origins in y, so their north
# edge may stand up to 3.24 um below the die's.
dict set targets row {u_lane0 u_lane1 u_lane2 u_lane3}
dict set targets row_orientation R0
dict set targets north_gap 3.24
dict set targets max_channel 12.0

# Spine
# MY on the west half and R0 on the east turn the memories' pins, which the
# kit's views have on their west side, towards the middle of the die.
dict set targets spine_height 54.0
dict set targets spine {
  u_vectors.u_vec0.u_ram MY u_lane0
  u_vectors.u_vec1.u_ram MY u_lane1
  u_vectors.u_vec2.u_ram R0 u_lane2
  u_vectors.u_vec3.u_ram R0 u_lane3
  u_writeback.u_stage_high.u_ram MY {}
  u_writeback.u_stage_low.u_ram R0 {}
}
dict set targets pair {u_writeback.u_stage_high.u_ram u_writeback.u_stage_low.u_ram 120.0}

# Pins
# No edge is planned for the scan ports. The lanes' chains are held where the
# pin script places them, on the south edge under their lanes, and the top's
# own 20 chains on the west edge with the test controls.
dict set targets pin_edges {
  {^clk$} south
  {^m_axi_} south
  {^scan_(in|out)\[([0-9]|[1-5][0-9]|6[0-3])\]$} south
  {^scan_(in|out)\[(6[4-9]|7[0-9]|8[0-3])\]$} west
  {^ahb_} west
  {^(irq|rst_n|scan_en|test_mode)$} west
}
dict set targets clock clk
dict set targets clock_offset 1.0

# Layers
dict set targets supply_layer M9
dict set targets top_layer M7
dict set targets power_layers {M8 M9}

# Scan
# The reset synchronizer's two flops keep their asynchronous reset, which no
# scan flop of the kit has.
dict set targets chains 20
dict set targets max_chain 500
dict set targets partition_chains 64
dict set targets unscanned {u_reset_sync.stage1* u_reset_sync.stage2*}
