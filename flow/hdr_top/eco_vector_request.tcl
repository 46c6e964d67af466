# Functional ECO on the routed top: the vector request gap

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set ::clock_tree_built 1
source $::env(ECO_LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Sum up the worst setup and hold slack at each corner on a fresh extraction
define_process_corner -ext_model_index 0 X
proc slack_summary {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      with_output_to_variable report {report_checks -path_delay $kind -scenes $corner -format slack_only -digits 1}
      set slacks {}
      foreach line [split $report "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
          lappend slacks $slack
        }
      }
      if {![llength $slacks]} {
        utl::error FLW 75 "no $kind slack read at $corner"
      }
      puts [format "eco: %s %s worst %s slack %.1f ps" $label $corner [dict get {max setup min hold} $kind] \
        [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Note the start cells, their places and masters
set start_cells {}
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: start database with [dict size $start_cells] cells and [llength [$block getNets]] nets"
slack_summary before $::env(RESULTS_DIR)/5_0_start.spef
global_route -start_incremental

# Read the next-state bits that differ from the patched RTL
# The gates below give exactly the new term of the gap's bit 0, so any
# other list means that the RTL patch and this script no longer agree.
set bits_file [open $::env(ECO_BITS)]
set bits [lsort [split [string trim [read $bits_file]] "\n"]]
close $bits_file
if {$bits ne [list {u_vectors.request_gap[0]}]} {
  utl::error FLW 70 "the ECO changes u_vectors.request_gap\[0\] alone, but the differing bits are: $bits"
}

# Find a register by its RTL name
proc register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $inst_name -> base] && $base eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 71 "[llength $found] registers found for $name"
  }
  return [lindex $found 0]
}

set gap0 [register $block {u_vectors.request_gap[0]}]
set gap1 [register $block {u_vectors.request_gap[1]}]
set gap2 [register $block {u_vectors.request_gap[2]}]
set active [register $block u_vectors.request_active]
foreach inst [list $gap0 $gap1 $gap2 $active] {
  puts "eco: register [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# List the fan-in cone of a pin back to registers, ports and macros
proc cone {pin} {
  set seen {}
  set cells {}
  set work [list [$pin getNet]]
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      lappend cells [$inst getName]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend work [$input getNet]
        }
      }
    }
  }
  return $cells
}

set next_gap0 [[$gap0 findITerm D] getNet]
set next_active [[$active findITerm D] getNet]
puts "eco: cone of [$gap0 getName]/D: [llength [cone [$gap0 findITerm D]]] cells, net [$next_gap0 getName]"
puts "eco: cone of [$active getName]/D: [llength [cone [$active findITerm D]]] cells, net [$next_active getName]"

# Build the new term of bit 0
# The registers hold their true values on QN inverted, so a start at gap 1
# is QN of bits 2 and 1 high, QN of bit 0 low, and request_active low with
# its next state high. The next state of request_active already holds the
# synchronous reset, so a reset still loads 0.
set flavour [lindex [split [[$gap0 getMaster] getName] _] end]
set cells {}
proc new_cell {name master_name} {
  global block db flavour cells
  set master [$db findMaster ${master_name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 72 "no master $master_name in flavour $flavour"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend cells $name
  return $inst
}
proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

set start_gap1 [new_net eco_vec_start_gap1]
set gap0_high [new_net eco_vec_gap0]
set gap0_next [new_net eco_vec_gap0_next]

set start_and [new_cell eco_vec_start_and AND4x1]
[$start_and findITerm A] connect [[$gap2 findITerm QN] getNet]
[$start_and findITerm B] connect [[$gap1 findITerm QN] getNet]
[$start_and findITerm C] connect [[$active findITerm QN] getNet]
[$start_and findITerm D] connect $next_active
[$start_and findITerm Y] connect $start_gap1

set gap0_inv [new_cell eco_vec_gap0_inv INVx1]
[$gap0_inv findITerm A] connect [[$gap0 findITerm QN] getNet]
[$gap0_inv findITerm Y] connect $gap0_high

set next_or [new_cell eco_vec_gap0_or AO21x1]
[$next_or findITerm A1] connect $start_gap1
[$next_or findITerm A2] connect $gap0_high
[$next_or findITerm B] connect $next_gap0
[$next_or findITerm Y] connect $gap0_next

# Hand bit 0's register the new next state
[$gap0 findITerm D] disconnect
[$gap0 findITerm D] connect $gap0_next

# Fill cells by row, as lists of x, width, name and orientation
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_rows {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName] [$inst getOrient]]
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set row_ys [lsort -integer [dict keys $fill_rows]]

# Take out the run of fill nearest a point that is wide enough for a cell
# Only whole fill cells go, each by name, and what the cell leaves of the
# run is filled again at the end.
set removed {}
proc place_in_fill {inst target_x target_y} {
  global fill_rows row_ys removed block
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y $row_ys {
    set dy [expr {abs($y - $target_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set fills [dict get $fill_rows $y]
    set count [llength $fills]
    for {set index 0} {$index < $count} {incr index} {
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
      if {$run_width < $width} continue
      set x [lindex $fills $index 0]
      set cost [expr {$dy + abs($x - $target_x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $y $index $end $x [lindex $fills $index 3]]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 73 "no room found for [$inst getName]"
  }
  lassign $best cost y first end x orient
  set fills [dict get $fill_rows $y]
  foreach fill [lrange $fills $first [expr {$end - 1}]] {
    lappend removed [lindex $fill 2]
    odb::dbInst_destroy [$block findInst [lindex $fill 2]]
  }
  dict set fill_rows $y [lreplace $fills $first [expr {$end - 1}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco_place: [$inst getName] [[$inst getMaster] getName] at $x $y, [expr {$cost / 1000.0}] um from bit 0's register"
}

# Place the new cells beside bit 0's register
lassign [$gap0 getLocation] gap0_x gap0_y
foreach name $cells {
  place_in_fill [$block findInst $name] $gap0_x $gap0_y
}
puts "eco: [llength $removed] fill cells taken out for [llength $cells] new cells"

# Lock every start cell, route the touched nets again and fill the gaps
# The router may only add wires for the new pins; the start cells and the
# rest of the wiring stay as they are.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set touched [list $next_gap0 $next_active $start_gap1 $gap0_high $gap0_next \
  [[$gap2 findITerm QN] getNet] [[$gap1 findITerm QN] getNet] [[$gap0 findITerm QN] getNet] \
  [[$active findITerm QN] getNet]]
set unrouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
set clock_nets 0
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "eco: [llength $touched] nets touched, $clock_nets of them clock nets, $unrouted lose their wires for routing again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt

filler_placement -prefix ECO_VEC_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# Report what changed against the start
set added {}
set fill_added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[is_fill $inst]} {
      incr fill_added
    } else {
      lappend added $name
    }
  } else {
    if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
}
set registers 0
foreach name $added {
  if {[[[$block findInst $name] getMaster] isSequential]} {
    incr registers
  }
}
puts "eco: [llength $added] new cells, $registers of them registers"
set gone 0
dict for {name -} $start_cells {
  if {[$block findInst $name] eq "NULL" && [lsearch -exact $removed $name] < 0} {
    incr gone
  }
}
puts "eco: [llength $added] cells added, $fill_added fill cells added, [llength $removed] fill cells removed,\
  [llength $resized] start cells resized, [llength $moved] moved, $gone other start cells removed"
if {[llength $resized] || [llength $moved] || $gone} {
  utl::error FLW 74 "start cells changed: resized $resized, moved $moved, $gone removed"
}

# List the fill cells taken out, and the new cells with their kind and place
set removed_list [open $::env(REPORTS_DIR)/eco_removed_fill.txt w]
puts $removed_list [join [lsort $removed] "\n"]
close $removed_list
set cell_list [open $::env(REPORTS_DIR)/eco_cells.tsv w]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $cell_list [join [list $name [[$inst getMaster] getName] logic $x $y] "\t"]
}
close $cell_list

# Time the result on its own extraction
slack_summary after $::env(RESULTS_DIR)/5_5_eco.spef
set through [get_pins -of_objects [get_cells $cells]]
report_checks -path_delay max -through $through -format full_clock_expanded -scenes [lindex $::env(CORNERS) 0] \
  > $::env(REPORTS_DIR)/5_5_eco_setup.rpt
report_checks -path_delay min -through $through -format full_clock_expanded -scenes [lindex $::env(CORNERS) end] \
  > $::env(REPORTS_DIR)/5_5_eco_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
