# Lane floorplan targets

# Utilization is judged after placement, repair buffers included, so it
# may stand a little above the 52% that sized the core.
set targets {
  aspect {1.37 1.42}
  utilization {0.48 0.60}
  halo 2.0
  pin_edge south
  clock clk
  clock_offset 1.0
  supply_layer M5
  top_layer M5
  chains 16
  max_chain 500
  unscanned {}
  columns {
    west {*u_plane_a* MY *u_plane_b* MY *u_ref_a*u_low* MY *u_ref_a*u_high* MY}
    east {*u_raw_a* R0 *u_raw_b* R0 *u_ref_b*u_low* R0 *u_ref_b*u_high* R0}
  }
}
