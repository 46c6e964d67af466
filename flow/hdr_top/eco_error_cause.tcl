# Functional ECO on the routed top: the error cause register

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set ::clock_tree_built 1
source $::env(ECO_LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Note the start cells and nets, which stay as they are
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "eco: start database with [dict size $start_cells] cells and [dict size $start_nets] nets"

global_route -start_incremental

# Read the patch
set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch

proc patch_net {block name} {
  if {[string match start:* $name]} {
    set net [$block findNet [string range $name 6 end]]
    if {$net eq "NULL"} {
      utl::error FLW 60 "start net [string range $name 6 end] is not in the database"
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 61 "new net $name was not declared"
  }
  return $net
}

# Database names of flattened instances escape their brackets
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Add the new nets and cells
# New registers go in as the scan twins that the swap gives every flop.
set new_cells {}
set new_registers {}
set touched_nets {}
foreach line $lines {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields - name master_name
      set name [odb_name $name]
      if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        set master_name SDFHx${size}_ASAP7_75t_$flavour
        lappend new_registers $name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 62 "no master $master_name for $name"
      }
      odb::dbInst_create $block $master $name
      lappend new_cells $name
    }
    connect {
      lassign $fields - name pin net_name
      set name [odb_name $name]
      set net [patch_net $block $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched_nets [$net getName] 1
    }
    rewire {
      lassign $fields - name pin net_name
      set name [odb_name $name]
      set iterm [[$block findInst $name] findITerm $pin]
      dict set touched_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [patch_net $block $net_name]
    }
    clock {
      lassign $fields - name port
      set name [odb_name $name]
      dict set clock_ports $name $port
    }
    default {
      utl::error FLW 63 "patch line not understood: $line"
    }
  }
}
puts "eco: [llength $new_cells] cells added by the patch, [llength $new_registers] of them registers"

# Find the clock port behind a clock pin, through clock buffers alone
# A pin behind a clock gate gives no port, so that new registers, which the
# RTL clocks straight from the port, never hang on a gated leaf.
proc ungated_clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Place each new cell at the mean of the cells that drive it
# Start cells are fixed points, and new cells follow their inputs, a few
# rounds over. Logic thus sits by its inputs, so paths from ports and
# registers stay short, and what a new register drives has a whole cycle.
proc driver_points {inst new} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set peer [$other getInst]
      if {[dict exists $new [$peer getName]] && ![dict get $new [$peer getName]]} continue
      lappend points [$peer getLocation]
    }
  }
  return $points
}

set placed {}
foreach name $new_cells {
  dict set placed $name 0
}
for {set round 0} {$round < 16} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set points [driver_points $inst $placed]
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set target $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    dict set placed $name 1
  }
  foreach name $new_cells {
    if {[dict exists $target $name]} {
      [$block findInst $name] setLocation {*}[dict get $target $name]
    }
  }
}
foreach name $new_cells {
  if {![dict get $placed $name]} {
    utl::error FLW 64 "new cell $name has no placed driver"
  }
}

# Put each new register into a scan chain of its clock
# It follows the nearest chain flop on an ungated leaf of the same clock,
# which is not a synchronizer stage and whose scan output feeds the next flop, and hangs on
# that flop's leaf of the clock tree. The new register's output then feeds
# that next flop, so each chain grows by one. The register is then placed by
# that flop, which keeps the leaf's wire short.
set chain_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {sync\.stage[12]} [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} continue
  set port [ungated_clock_port [$inst findITerm CLK]]
  if {$port eq ""} continue
  dict lappend chain_flops $port [list $inst [lindex $next 0]]
}
set used {}
foreach name $new_registers {
  set inst [$block findInst $name]
  set port [dict get $clock_ports $name]
  if {![dict exists $chain_flops $port]} {
    utl::error FLW 65 "no chain flop found on clock $port"
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach entry [dict get $chain_flops $port] {
    lassign $entry flop next_si
    if {[dict exists $used [$flop getName]]} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $flop $next_si]
    }
  }
  lassign $best distance flop next_si
  dict set used [$flop getName] 1
  foreach pin {CLK SE} {
    set net [[$flop findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  set scan_net [[$flop findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  dict set touched_nets [$scan_net getName] 1
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  $inst setLocation {*}[$flop getLocation]
  puts "eco: $name follows [$flop getName] in its chain, on [[[$flop findITerm CLK] getNet] getName], [expr {$distance / 1000.0}] um away"
}

# Fill cells by row, as lists of x, width, name and orientation
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName] [$inst getOrient]]
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set row_ys [lsort -integer [dict keys $fill_rows]]
set free {}

# Take out the fill for one cell near its target, and place it there
# The cell goes into a gap left by earlier removals if one is nearer, else
# into a run of fill cells that are taken out for it; what it leaves of
# the run is filled again at the end.
proc place_in_fill {inst} {
  upvar #0 fill_rows fill_rows row_ys row_ys free free removed removed
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] target_x target_y
  set best {}
  foreach y $row_ys {
    set dy [expr {abs($y - $target_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    # Gaps already open in this row
    if {[dict exists $free $y]} {
      foreach gap [dict get $free $y] {
        lassign $gap gap_x gap_width orient
        if {$gap_width < $width} continue
        set x [expr {max($gap_x, min($target_x, $gap_x + $gap_width - $width))}]
        set x [expr {$gap_x + ($x - $gap_x) / $::site_width * $::site_width}]
        set cost [expr {$dy + abs($x - $target_x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost gap $y $gap $x $orient]
        }
      }
    }
    # Runs of fill cells in this row, from each fill cell rightwards,
    # nearest the target first
    set fills [dict get $fill_rows $y]
    set count [llength $fills]
    set right [expr {[lsearch -integer -bisect -index 0 $fills $target_x] + 1}]
    set left [expr {$right - 1}]
    while {$left >= 0 || $right < $count} {
      set left_distance [expr {$left >= 0 ? abs([lindex $fills $left 0] - $target_x) : 1e12}]
      set right_distance [expr {$right < $count ? abs([lindex $fills $right 0] - $target_x) : 1e12}]
      if {$left_distance <= $right_distance} {
        set index $left
        set distance $left_distance
        incr left -1
      } else {
        set index $right
        set distance $right_distance
        incr right
      }
      set cost [expr {$dy + $distance}]
      if {[llength $best] && $cost >= [lindex $best 0]} break
      set run_width 0
      set end $index
      set edge [lindex $fills $index 0]
      while {$end < $count} {
        lassign [lindex $fills $end] fill_x fill_width
        if {$fill_x != $edge} break
        incr run_width $fill_width
        incr edge $fill_width
        incr end
        if {$run_width >= $width} break
      }
      if {$run_width >= $width} {
        set best [list $cost run $y $index $end [lindex $fills $index 0] $run_width [lindex $fills $index 3]]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 66 "no room found for [$inst getName]"
  }
  if {[lindex $best 1] eq "gap"} {
    lassign $best cost kind y gap x orient
    lassign $gap gap_x gap_width
    set gaps [lsearch -all -inline -not -exact [dict get $free $y] $gap]
    if {$x > $gap_x} {
      lappend gaps [list $gap_x [expr {$x - $gap_x}] $orient]
    }
    if {$x + $width < $gap_x + $gap_width} {
      lappend gaps [list [expr {$x + $width}] [expr {$gap_x + $gap_width - $x - $width}] $orient]
    }
    dict set free $y $gaps
  } else {
    lassign $best cost kind y first end x run_width orient
    set fills [dict get $fill_rows $y]
    foreach fill [lrange $fills $first [expr {$end - 1}]] {
      set fill_inst [[ord::get_db_block] findInst [lindex $fill 2]]
      lappend removed [lindex $fill 2]
      odb::dbInst_destroy $fill_inst
    }
    dict set fill_rows $y [lreplace $fills $first [expr {$end - 1}]]
    if {$run_width > $width} {
      dict lappend free $y [list [expr {$x + $width}] [expr {$run_width - $width}] $orient]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco_place: [$inst getName] [[$inst getMaster] getName] at $x $y in a [lindex $best 1], [expr {[lindex $best 0] / 1000.0}] um from its target"
}

# Place the patch's cells, widest first
set removed {}
proc place_cells {block names} {
  set placing {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend placing [list [[$inst getMaster] getWidth] $name]
  }
  foreach entry [lsort -integer -decreasing -index 0 $placing] {
    lassign $entry width name
    place_in_fill [$block findInst $name]
    dict set ::placed_width $name $width
    dict set ::placed_at $name [[$block findInst $name] getLocation]
  }
}
place_cells $block $new_cells
puts "eco: [llength $removed] fill cells taken out for [llength $new_cells] patch cells"


# Keep every start cell and net out of repair, in its place
# Repair may then only size the new cells and buffer the new nets.
proc hold_start {block start_cells start_nets value} {
  dict for {name -} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
      if {$value} {
        dict set ::start_status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [dict get $::start_status $name]
      }
    }
  }
  dict for {name -} $start_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
  }
}

# Take the wires off every given net, to route it again
proc unroute {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Nets of the given cells
proc cell_nets {block names} {
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Sum up setup and hold at each corner, the worst over every path group
proc worst_slack {kind corner} {
  with_output_to_variable report {report_checks -path_delay $kind -scenes $corner -format slack_only -digits 1}
  set slacks {}
  foreach line [split $report "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    utl::error FLW 69 "no $kind slack read at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc timing_summary {label} {
  set worst {}
  foreach corner $::env(CORNERS) {
    dict set worst $corner max [worst_slack max $corner]
    dict set worst $corner min [worst_slack min $corner]
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [dict get $worst $corner max] [dict get $worst $corner min]]
  }
  puts [format "eco: %s slew, capacitance and fanout violations %d" $label \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]]
  return $worst
}

# Repair, place what repair added or changed, and route again
# A round on placement estimates follows the patch, and a round on the
# routed extraction follows where setup or hold still miss their aims.
proc repair_round {block label} {
  global start_cells start_nets start_places eco_cells placed_width placed_at free removed
  hold_start $block $start_cells $start_nets 1
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_CAUSE_HOLD_MARGIN)
  hold_start $block $start_cells $start_nets 0

  # Check that repair left every start cell in its place
  set moved_start {}
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      lappend moved_start $name
    }
  }
  if {[llength $moved_start]} {
    utl::error FLW 67 "repair moved [llength $moved_start] start cells: [lrange $moved_start 0 4]"
  }

  # Find the cells that repair added, resized or moved
  # A resized or moved cell's old place opens as a gap for the others.
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $placed_at $name] && ![is_fill $inst]} {
      lappend added $name
    }
  }
  set changed {}
  foreach name $eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 68 "repair removed the new cell $name"
    }
    if {[[$inst getMaster] getWidth] != [dict get $placed_width $name]
        || [$inst getLocation] ne [dict get $placed_at $name]} {
      lassign [dict get $placed_at $name] x y
      dict lappend free $y [list $x [dict get $placed_width $name] [$inst getOrient]]
      lappend changed $name
    }
  }
  set before [llength $removed]
  place_cells $block [concat $added $changed]
  lappend eco_cells {*}$added
  puts "eco: $label repair added [llength $added] cells and resized or moved [llength $changed],\
    [expr {[llength $removed] - $before}] more fill cells taken out"
  return [cell_nets $block [concat $added $changed]]
}

set eco_cells $new_cells

# Round on placement estimates, then routing of every changed net
global_route -start_incremental
estimate_parasitics -placement
set touched [concat [dict keys $touched_nets] [cell_nets $block $new_cells] [repair_round $block placed]]
puts "eco: [unroute $block $touched] nets lose their wires for routing again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt

# Time the routed result on its own extraction
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}
extract_and_read 5_5_eco_routed
set worst [timing_summary routed]

# Round on the extraction where an aim is missed
set misses 0
foreach corner $::env(CORNERS) {
  if {[dict get $worst $corner max] < $::env(ECO_SETUP_MARGIN)
      || [dict get $worst $corner min] < $::env(ECO_CAUSE_HOLD_MARGIN)} {
    incr misses
  }
}
if {$misses} {
  global_route -start_incremental
  set touched [repair_round $block extracted]
  puts "eco: [unroute $block $touched] nets lose their wires for routing again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt
}

# List the fill cells taken out, and the new cells with their kind and place
set removed_list [open $::env(REPORTS_DIR)/eco_removed_fill.txt w]
puts $removed_list [join [lsort $removed] "\n"]
close $removed_list
set cell_list [open $::env(REPORTS_DIR)/eco_cells.tsv w]
foreach name $eco_cells {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $new_cells $name] < 0} {
    set kind repair
  } elseif {[string match SDF* $master]} {
    set kind register
  } else {
    set kind logic
  }
  lassign [$inst getLocation] x y
  puts $cell_list [join [list $name $master $kind $x $y] "\t"]
}
close $cell_list

# Fill what the new cells left open, and join the supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report what changed
set added 0
set fill_added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[is_fill $inst]} {
      incr fill_added
    } else {
      incr added
    }
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set moved 0
puts "eco: $added cells added, $fill_added fill cells added, [llength $removed] fill cells removed, $resized start cells resized"

# Time the result on a fresh extraction
extract_and_read 5_5_eco
timing_summary after
report_checks -path_delay max -through [get_pins -of_objects [get_cells $eco_cells]] -format full_clock_expanded \
  -scenes [lindex $::env(CORNERS) 0] > $::env(REPORTS_DIR)/5_5_eco_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $eco_cells]] -format full_clock_expanded \
  -scenes [lindex $::env(CORNERS) end] > $::env(REPORTS_DIR)/5_5_eco_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
