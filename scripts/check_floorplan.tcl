# Floorplan and scan check of a placed level

# Read the DEF, the level's targets and its layout settings named in CHECK_ARGS
lassign $::env(CHECK_ARGS) def_file targets_file config_file
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $def_file
source $targets_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {ok text} {
  upvar failures failures
  if {$ok} {
    puts "check_floorplan: ok   $text"
  } else {
    puts "check_floorplan: FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc matching {instances pattern} {
  lmap inst $instances {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Shape and utilization
if {[dict exists $targets aspect]} {
  set aspect [expr {double([$die dy]) / [$die dx]}]
  lassign [dict get $targets aspect] low high
  report [expr {$aspect >= $low && $aspect <= $high}] \
    [format "die %.2f x %.2f um, aspect 1:%.3f (target %s to %s)" [um [$die dx]] [um [$die dy]] $aspect $low $high]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
if {[dict exists $targets utilization]} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  lassign [dict get $targets utilization] low high
  report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% of the core: cells %.0f um2, macros %.0f um2 (target %.0f%% to %.0f%%)" \
      [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]
}

# Utilization of the rows, which stop short of macros and their halos
if {[dict exists $targets row_utilization]} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
  lassign [dict get $targets row_utilization] low high
  report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% of the rows: cells %.0f um2 of %.0f um2 (target %.0f%% to %.0f%%)" \
      [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $low}] [expr {100 * $high}]]
}

if {![dict exists $targets utilization] && ![dict exists $targets row_utilization]} {
  report 0 "no utilization target"
}

# Macros: orientation, column, order from south to north, fixed
foreach {side patterns} [expr {[dict exists $targets columns] ? [dict get $targets columns] : {}}] {
  set previous_top -1
  foreach {pattern orientation} $patterns {
    set found [matching $macros $pattern]
    if {[llength $found] != 1} {
      report 0 "macro $pattern matches [llength $found] instances"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    report [expr {[$inst getOrient] eq $orientation && $flush && $fixed && [$box yMin] >= $previous_top}] \
      [format "macro %s %s at (%.2f, %.2f), %s column, %s" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] $side [expr {$fixed ? "fixed" : "not fixed"}]]
    set previous_top [$box yMax]
  }
}

# Partitions: a row along the north edge from west to east, fixed, with
# channels between neighbours within the limit
set row_bottom ""
set previous ""
foreach pattern [expr {[dict exists $targets row] ? [dict get $targets row] : {}}] {
  set found [matching $macros $pattern]
  if {[llength $found] != 1} {
    report 0 "macro $pattern matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
  }
  set below_north [expr {[$die yMax] - [$box yMax]}]
  set channel [expr {$previous eq "" ? "" : [um [expr {[$box xMin] - [$previous xMax]}]]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  report [expr {[$inst getOrient] eq [dict get $targets row_orientation] && $fixed && [$box yMin] == $row_bottom &&
                $below_north >= 0 && [um $below_north] <= [dict get $targets north_gap] &&
                ($channel eq "" || ($channel > 0 && $channel <= [dict get $targets max_channel]))}] \
    [format "macro %s %s (target %s) at (%.2f, %.2f), %.2f um below the die's north edge, %s, %s" [$inst getName] \
      [$inst getOrient] [dict get $targets row_orientation] [um [$box xMin]] [um [$box yMin]] [um $below_north] \
      [expr {$channel eq "" ? "west end" : [format "channel %.2f um (target at most %s)" $channel [dict get $targets max_channel]]}] \
      [expr {$fixed ? "fixed" : "not fixed"}]]
  set previous $box
}

# Spine: rows, cells and macros below the partitions' halo, each macro
# fixed, in its orientation and under its partition where one is named
if {[dict exists $targets spine]} {
  set halo [expr {round([dict get $targets halo] * $dbu)}]
  set spine_top [expr {$row_bottom eq "" ? [$core yMin] : $row_bottom - $halo}]
  set rows_top [$core yMin]
  foreach row [$block getRows] {
    set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
  }
  set above [lmap inst $cells {expr {[[$inst getBBox] yMax] > $spine_top ? [$inst getName] : [continue]}}]
  set height [um [expr {$spine_top - [$core yMin]}]]
  report [expr {$rows_top <= $spine_top && $height >= [dict get $targets spine_height] && [llength $above] == 0}] \
    [format "spine %.2f um high from the core's south edge to the partitions' halo at %.2f um, rows up to %.2f um, %d cells above it (target at least %s um) %s" \
      $height [um $spine_top] [um $rows_top] [llength $above] [dict get $targets spine_height] [lrange $above 0 2]]

  foreach {pattern orientation under} [dict get $targets spine] {
    set found [matching $macros $pattern]
    if {[llength $found] != 1} {
      report 0 "macro $pattern matches [llength $found] instances"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= $spine_top}]
    set place "in the spine"
    if {$under ne ""} {
      set owner [[$block findInst $under] getBBox]
      set inside [expr {$inside && [$box xMin] >= [$owner xMin] && [$box xMax] <= [$owner xMax]}]
      set place "in the spine under $under"
    }
    report [expr {[$inst getOrient] eq $orientation && $fixed && $inside}] \
      [format "macro %s %s (target %s) at (%.2f, %.2f), %s, %s" [$inst getName] [$inst getOrient] $orientation \
        [um [$box xMin]] [um [$box yMin]] [expr {$inside ? $place : "not $place"}] [expr {$fixed ? "fixed" : "not fixed"}]]
  }
}

# Macro pair on either side of the middle of the die, at least a gap apart
if {[dict exists $targets pair]} {
  lassign [dict get $targets pair] west_pattern east_pattern least_gap
  set west [matching $macros $west_pattern]
  set east [matching $macros $east_pattern]
  if {[llength $west] != 1 || [llength $east] != 1} {
    report 0 "macros $west_pattern and $east_pattern match [llength $west] and [llength $east] instances"
  } else {
    set west_box [[lindex $west 0] getBBox]
    set east_box [[lindex $east 0] getBBox]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    report [expr {[$west_box xMax] < $middle && [$east_box xMin] > $middle && $gap >= $least_gap}] \
      [format "macros %s and %s %.2f um apart, from %.2f to %.2f um about the middle at %.2f um (target at least %s um)" \
        [[lindex $west 0] getName] [[lindex $east 0] getName] $gap [um [$west_box xMax]] [um [$east_box xMin]] \
        [um $middle] $least_gap]
  }
}

if {![dict exists $targets columns] && ![dict exists $targets row]} {
  report 0 "no macro placement target"
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round([dict get $targets halo] * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
report [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [dict get $targets halo] um of a macro [lrange $intruders 0 2]"

# Pins: signals on their target edge, the clock near its middle, supplies on their layer
# A pin takes the edge of the first pattern in pin_edges that matches its name. It counts as on
# its edge when it reaches the edge, because a pin placed at a location is centred on the edge.
set top_level [[[[ord::get_db] getTech] findLayer [dict get $targets top_layer]] getRoutingLevel]
set power_layers [expr {[dict exists $targets power_layers] ? [dict get $targets power_layers] : {}}]
set pin_edges [expr {[dict exists $targets pin_edges] ? [dict get $targets pin_edges] : [list .* [dict get $targets pin_edge]]}]
set off_edge {}
set too_high {}
set supply_pins {}
set edge_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set edge ""
  foreach {pattern pin_edge} $pin_edges {
    if {[regexp $pattern $name]} {
      set edge $pin_edge
      break
    }
  }
  if {!$supply} {
    dict incr edge_pins [expr {$edge eq "" ? "no target" : $edge}]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && !($supply && [$layer getName] in $power_layers)} {
        lappend too_high $name
      }
      if {$supply} {
        dict incr supply_pins [$layer getName]
        continue
      }
      set on_edge [expr {$edge eq "south" ? [$box yMin] <= [$die yMin] :
                         $edge eq "north" ? [$box yMax] >= [$die yMax] :
                         $edge eq "west" ? [$box xMin] <= [$die xMin] :
                         $edge eq "east" ? [$box xMax] >= [$die xMax] : 0}]
      if {!$on_edge} {
        lappend off_edge "$name ([expr {$edge eq "" ? "no target" : $edge}])"
      }
      if {$name eq [dict get $targets clock]} {
        set clock_offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
      }
    }
  }
}
set off_edge [lsort -unique $off_edge]
if {[dict exists $targets pin_edges]} {
  report [expr {[llength $off_edge] == 0}] \
    "[llength $off_edge] of [tcl::mathop::+ {*}[dict values $edge_pins]] signal pins off their target edge\
      ([join [lmap {edge count} $edge_pins {list $count $edge}] {, }]) [join [lrange $off_edge 0 2]]"
} else {
  report [expr {[llength $off_edge] == 0}] \
    "[llength $off_edge] signal pins off the [dict get $targets pin_edge] edge [lrange $off_edge 0 2]"
}
report [expr {[info exists clock_offset] && [um $clock_offset] <= [dict get $targets clock_offset]}] \
  [format "clock pin %s %.2f um from the middle of the edge" [dict get $targets clock] \
    [expr {[info exists clock_offset] ? [um $clock_offset] : -1}]]
report [expr {[dict keys $supply_pins] eq [list [dict get $targets supply_layer]]}] \
  "supply pins on [dict keys $supply_pins] (target [dict get $targets supply_layer])"

# Routing layers: nothing above the top layer, in pins, grid or wires, but
# supply wires on the power layers
set channel [open $def_file r]
set text [read $channel]
close $channel
set special ""
set signal_text $text
if {[regexp -indices {\nSPECIALNETS.*?\nEND SPECIALNETS} $text span]} {
  set special [string range $text {*}$span]
  set signal_text [string replace $text {*}$span]
}
set wire_pattern {(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M[0-9]+)\M}
set power_nets {}
foreach statement [split $special ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
  set supply [regexp {\+\s*USE\s+(POWER|GROUND)} $statement]
  foreach {match layer} [regexp -all -inline $wire_pattern $statement] {
    if {$supply && $layer in $power_layers} {
      dict lappend power_nets $layer $net
    } elseif {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend too_high "$net on $layer"
    }
  }
}
foreach {match layer} [regexp -all -inline $wire_pattern $signal_text] {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend too_high "wire on $layer"
  }
}
unset text signal_text special
report [expr {[llength $too_high] == 0}] \
  "[llength [lsort -unique $too_high]] pins or wires above [dict get $targets top_layer] [lrange [lsort -unique $too_high] 0 2]"
foreach layer $power_layers {
  set nets [expr {[dict exists $power_nets $layer] ? [lsort -unique [dict get $power_nets $layer]] : {}}]
  report [expr {[llength $nets] > 0}] "power layer $layer carries supply wires of [expr {[llength $nets] ? $nets : "no net"}]"
}

# Layout settings against the targets
if {$config_file ne ""} {
  set channel [open $config_file r]
  set text [read $channel]
  close $channel
  foreach {name value} [list MAX_ROUTING_LAYER [dict get $targets top_layer] \
                          MACRO_ROWS_HALO_X [dict get $targets halo] MACRO_ROWS_HALO_Y [dict get $targets halo]] {
    set set_value ""
    regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> set_value
    report [expr {$set_value ne "" && $set_value == $value}] "setting $name = $set_value (target $value)"
  }
}

# Scan: every flop a scan flop but those the targets exempt, chains
# stitched within their length
set plain {}
set exempt {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    set allowed 0
    foreach pattern [dict get $targets unscanned] {
      if {[string match $pattern [$inst getName]]} { set allowed 1 }
    }
    if {$allowed} {
      lappend exempt [$inst getName]
    } else {
      lappend plain [$inst getName]
    }
  }
}
report [expr {[llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, [llength $exempt] exempt, [llength $plain] other flops or latches [lrange $plain 0 2]"

# Next scan input, or the scan output, behind a net through buffers and inverters
proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list partition $iterm]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

set chains 0
set stitched 0
set longest 0
set broken {}
set through 0
set through_broken {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? $b : [continue]}}]] {
  set bit [regsub {^scan_in} [$bterm getName] {}]
  set net [$bterm getNet]

  # Follow a chain that runs on into a partition out again at the same bit
  set first [expr {$net eq "NULL" ? {} : [scan_successor $net]}]
  if {[llength $first] == 1 && [lindex $first 0 0] eq "partition"} {
    set iterm [lindex $first 0 1]
    set partition [$iterm getInst]
    set out_name [regsub {^scan_in} [[$iterm getMTerm] getName] scan_out]
    set out [$partition findITerm $out_name]
    set back [expr {$out eq "NULL" || [$out getNet] eq "NULL" ? {} : [scan_successor [$out getNet]]}]
    if {$back ne [list [list port scan_out$bit]]} {
      lappend through_broken "[$bterm getName]: [$partition getName] $out_name to [expr {[llength $back] == 1 ? [lindex $back 0 1] : "[llength $back] successors"}]"
    }
    incr through
    continue
  }
  incr chains
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "partition"} {
      set end "partition [[$item getInst] getName]"
      break
    }
    incr length
    if {$length > [llength $scan_flops]} {
      set end loop
      break
    }
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out$bit" || $length > [dict get $targets max_chain]} {
    lappend broken "[$bterm getName]: $length flops to $end"
  }
  incr stitched $length
  set longest [expr {max($longest, $length)}]
}
report [expr {$chains == [dict get $targets chains] && [llength $broken] == 0 && $stitched == [llength $scan_flops]}] \
  "$chains chains of at most $longest flops hold $stitched of [llength $scan_flops] scan flops (target [dict get $targets chains] of at most [dict get $targets max_chain]) [lrange $broken 0 1]"
if {[dict exists $targets partition_chains] || $through} {
  set expected [expr {[dict exists $targets partition_chains] ? [dict get $targets partition_chains] : 0}]
  report [expr {$through == $expected && [llength $through_broken] == 0}] \
    "$through chains run through partitions, [expr {$through - [llength $through_broken]}] of them back to their own scan output (target $expected) [lrange $through_broken 0 1]"
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
