# Post-route repair of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the layout constraints against the built tree
set ::clock_tree_built 1
source $::env(ECO_LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Note each cell and its master, to tell what the repair changed
proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    dict set masters [$inst getName] $master
  }
  return $masters
}

# Sum up setup, hold and the limits at each corner, and tell whether any
# of them misses its aim
proc eco_summary {label} {
  set misses 0
  foreach corner $::env(CORNERS) {
    with_output_to_variable setup {report_checks -path_delay max -scenes $corner -format slack_only -digits 1}
    with_output_to_variable hold {report_checks -path_delay min -scenes $corner -format slack_only -digits 1}
    if {![regexp {([-0-9.]+)\s*$} [string trim $setup] -> setup_slack]
        || ![regexp {([-0-9.]+)\s*$} [string trim $hold] -> hold_slack]} {
      puts "eco: FAIL, no slack read at $corner"
      exit 1
    }
    puts [format "eco: %s %s setup %s ps, hold %s ps" $label $corner $setup_slack $hold_slack]
    if {$setup_slack < $::env(ECO_SETUP_MARGIN) || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
      incr misses
    }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "eco: %s slew, capacitance and fanout violations %d" $label $limits]
  return [expr {$misses + $limits}]
}

# Time the routed level on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
read_spef $spef
set misses [eco_summary before]
set before [cell_masters $block]

# Repair setup, hold, slew and capacitance on the extracted wires
# The fillers come out so that new and larger cells find room, and go back
# once the changed nets are routed again. Setup aims at zero and hold at a
# few ps, which sign-off reads worse than this extraction. Only new and
# resized cells move in legalizing.
if {$misses > 0} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set locked {}
  dict for {name master} [cell_masters $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $master} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a new or resized cell
  set rewired 0
  dict for {name master} [cell_masters $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
      }
    }
  }
  puts "eco: $rewired more nets lose their wires for routing again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Report what changed
set after [cell_masters $block]
set added 0
set resized 0
set removed 0
dict for {name master} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $master} {
    incr resized
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
if {$added + $resized + $removed == 0} {
  puts "eco: changed nothing, the routed database stands as it was"
} else {
  puts "eco: $added cells added, $resized resized, $removed removed"
}

# Time the result on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef
eco_summary after

# Save the repaired database
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
