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

set die [$block getDieArea]
set core [$block getCoreArea]

# Shape and utilization
set aspect [expr {double([$die dy]) / [$die dx]}]
lassign [dict get $targets aspect] low high
report [expr {$aspect >= $low && $aspect <= $high}] \
  [format "die %.2f x %.2f um, aspect 1:%.3f (target %s to %s)" [um [$die dx]] [um [$die dy]] $aspect $low $high]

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
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign [dict get $targets utilization] low high
report [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% of the core: cells %.0f um2, macros %.0f um2 (target %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]

# Macros: orientation, column, order from south to north, fixed
foreach {side patterns} [dict get $targets columns] {
  set previous_top -1
  foreach {pattern orientation} $patterns {
    set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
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

# Pins: signals on the target edge, the clock near its middle, supplies on their layer
set top_level [[[[ord::get_db] getTech] findLayer [dict get $targets top_layer]] getRoutingLevel]
set off_edge {}
set too_high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr supply_pins [$layer getName]
        continue
      }
      set edge [dict get $targets pin_edge]
      set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] :
                         $edge eq "north" ? [$box yMax] == [$die yMax] :
                         $edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {!$on_edge} {
        lappend off_edge [$bterm getName]
      }
      if {[$bterm getName] eq [dict get $targets clock]} {
        set clock_offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
      }
    }
  }
}
report [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins off the [dict get $targets pin_edge] edge [lrange $off_edge 0 2]"
report [expr {[info exists clock_offset] && [um $clock_offset] <= [dict get $targets clock_offset]}] \
  [format "clock pin %s %.2f um from the middle of the edge" [dict get $targets clock] \
    [expr {[info exists clock_offset] ? [um $clock_offset] : -1}]]
report [expr {[dict keys $supply_pins] eq [list [dict get $targets supply_layer]]}] \
  "supply pins on [dict keys $supply_pins] (target [dict get $targets supply_layer])"

# Routing layers: nothing above the top layer, in pins, grid or wires
set channel [open $def_file r]
set text [read $channel]
close $channel
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M[0-9]+)\M} $text] {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend too_high "wire on $layer"
  }
}
report [expr {[llength $too_high] == 0}] \
  "[llength [lsort -unique $too_high]] pins or wires above [dict get $targets top_layer] [lrange [lsort -unique $too_high] 0 2]"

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
        lappend found [list partition $inst]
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
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? $b : [continue]}}]] {
  set bit [regsub {^scan_in} [$bterm getName] {}]
  set net [$bterm getNet]

  # Leave out chains that run on into a partition
  set first [expr {$net eq "NULL" ? {} : [scan_successor $net]}]
  if {[llength $first] && [lindex $first 0 0] eq "partition"} continue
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

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
