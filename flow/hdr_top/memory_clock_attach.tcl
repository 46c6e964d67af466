# Memory clock pins onto the register tree

# Each memory clock pin that the detach step took off gets a buffer of its
# own, driven from the parent net of the nearest leaf buffer that clocks the
# spine's own registers, so that the memory sees about a leaf's arrival.
# Leaves that drive a lane are passed over, because the lanes' clock pins
# are brought in early by the lanes' own insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the net on a cell's input or output
proc memory_clock_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the leaf buffers of a clock: buffers whose net reaches a standard register's clock pin
proc memory_clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set spine_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [memory_clock_net $inst 1]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set next [memory_clock_net $inst 1]
        if {$next eq "NULL" || [$next getSigType] ne "CLOCK"} {
          set spine_register 1
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$spine_register && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Find the middle of a box
proc memory_clock_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# List the leaves of each clock net before any pin is hung on it
set leaves {}
foreach entry $::macro_clock_pins {
  set root_name [lindex $entry 2]
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [memory_clock_leaves [$block findNet $root_name]]
  }
  if {![llength [dict get $leaves $root_name]]} {
    utl::error FLW 41 "clock net $root_name has no leaf buffer at a register"
  }
}

set attached 0
foreach entry $::macro_clock_pins {
  lassign $entry macro pin_name root_name

  # Find the nearest leaf to the pin
  set iterm [$macro findITerm $pin_name]
  lassign [memory_clock_centre [$iterm getBBox]] x y
  set best {}
  foreach leaf [dict get $leaves $root_name] {
    lassign [memory_clock_centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set distance [expr {[lindex $best 0] / double($dbu)}]
  set parent [memory_clock_net $leaf 0]

  # Drive a near pin from a copy of the leaf beside the memory's pin edge, 2.5 um clear of the halo.
  # A far pin gets a strong buffer beside the leaf, so that its long wire loads neither the
  # parent net nor the leaf's siblings. Each 60 um of that wire costs about a stage of the
  # tree, so the buffer is driven from as many levels further up.
  set master [$leaf getMaster]
  if {$distance > 20.0} {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    for {set level 0} {$level < int($distance / 60.0)} {incr level} {
      set upper [$parent getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
      set parent [memory_clock_net [$upper getInst] 0]
    }
  }
  set name "[$macro getName]_clkbuf"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $parent }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $iterm connect $net
  if {$distance > 20.0} {
    lassign [$leaf getLocation] place_x place_y
  } else {
    set macro_box [$macro getBBox]
    set step [expr {round(2.5 * $dbu)}]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set place_x [expr {[$macro_box xMin] - $step - [$master getWidth]}]
    } else {
      set place_x [expr {[$macro_box xMax] + $step}]
    }
    set place_y [expr {$y - [$master getHeight] / 2}]
  }
  $buffer setLocation $place_x $place_y
  $buffer setPlacementStatus PLACED
  puts [format "memory_clock_attach: %s/%s on %s (%s) from %s, nearest leaf %s %.1f um away" \
    [$macro getName] $pin_name $name [$master getName] [$parent getName] [$leaf getName] $distance]
  incr attached
}
global_connect
puts "memory_clock_attach: $attached memory clock pins hung on the register tree"
