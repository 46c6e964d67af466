# Top clock tree completion

# Hang the memory clock pins on the register tree
source $::env(TOP_FLOW_DIR)/memory_clock_attach.tcl

# Give the trunk of the tree twice the spacing
# The nets above the leaves carry the long runs from the south edge to the
# lanes, where the space keeps the neighbours' coupling off their edges.
# The leaf nets keep the default rule, as they reach many pins in crowded
# rows.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "post_cts: $trunk trunk nets on the rule clock_trunk"

# Read the constraints again against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
