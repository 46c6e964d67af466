# Macro clock pins onto the register tree

# Each macro clock pin that the detach step took off gets a buffer of its
# own, beside the pin, as a sibling of the nearest leaf buffer of the same
# clock net. The macro then sees the arrival of a leaf, so it is balanced
# with the registers instead of getting a tree of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell a buffer of the tree: one signal input and one output
proc tree_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

# Find the net on a cell's output or input
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Tell a register from a clock gate, which drives a clock net
proc is_register {inst} {
  if {![[$inst getMaster] isSequential]} { return 0 }
  set net [output_net $inst]
  return [expr {$net eq "NULL" || [$net getSigType] ne "CLOCK"}]
}

# Collect the leaf buffers under a net: buffers that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![tree_buffer $inst]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      lappend nets $next
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Find the middle of a box
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the leaves of each clock net before any pin is hung on it
set leaves {}
foreach entry $::macro_clock_pins {
  set root_name [lindex $entry 2]
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [tree_leaves [$block findNet $root_name]]
  }
  if {![llength [dict get $leaves $root_name]]} {
    utl::error FLW 40 "clock net $root_name has no leaf buffer"
  }
}

set attached 0
foreach entry $::macro_clock_pins {
  lassign $entry macro pin_name root_name

  # Find the nearest leaf to the pin
  set iterm [$macro findITerm $pin_name]
  lassign [centre [$iterm getBBox]] x y
  set best {}
  foreach leaf [dict get $leaves $root_name] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set parent [input_net $leaf]

  # Drive the pin from a copy of the leaf beside it
  # The copy stands 2.5 um into the core from the pin, clear of the halo,
  # and is legalized with the other cells.
  set name "[$macro getName]_clkbuf"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $parent }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $iterm connect $net
  set macro_box [$macro getBBox]
  set step [expr {round(2.5 * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set place_x [expr {[$macro_box xMin] - $step - [[$leaf getMaster] getWidth]}]
  } else {
    set place_x [expr {[$macro_box xMax] + $step}]
  }
  $buffer setLocation $place_x [expr {$y - [[$leaf getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "macro_clock_attach: %s/%s on %s (%s), beside leaf %s, %.1f um away" \
    [$macro getName] $pin_name $name [[$leaf getMaster] getName] [$leaf getName] [expr {[lindex $best 0] / double($dbu)}]]
  incr attached
}
global_connect
puts "macro_clock_attach: $attached macro clock pins hung on the register tree"
