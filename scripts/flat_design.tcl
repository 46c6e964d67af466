# Flat design of the top and its lanes

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Read the corner's cells and memories
puts "flat: reading Liberty at $corner"
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Read the lane's netlist once for its four copies, then the top's
puts "flat: reading $::env(FLAT_LANE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hdr_top

set lanes [lsort [lmap lane [get_cells -filter "ref_name == hdr_lane" *] {get_full_name $lane}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "the top holds the lanes {$lanes}, not u_lane0 to u_lane3"
}

# Annotate the top's wires, then each lane's from the lane's own extraction
if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts "flat: no parasitics for the top, so its wires are ideal and the figures are estimates"
} else {
  puts "flat: reading $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
}
puts "flat: reading $::env(FLAT_LANE_SPEF) for $lanes"
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
report_parasitic_annotation

# Constrain the mode with the tree built
# The port delays then count from the mean clock arrival over the whole
# hierarchy, lanes included.
puts "flat: reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
