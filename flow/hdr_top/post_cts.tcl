# Port budgets against the built tree

# Read the constraints again, so that port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Repair against them and legalize
repair_timing_helper
detailed_placement
