# Lane macro placement

# Find the one macro whose instance path matches the pattern
proc lane_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "macro pattern $pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

# Stack one column down from the north edge of the core
# The west column is mirrored, so that the pins of every macro, which lie
# on the west side of the kit's view, face the centre of the lane. Each
# macro stands on the M4 track pitch, so that its pins lie on tracks.
# Four M4 tracks separate neighbours in a column: flush, the supply bars
# at their edges break M4 spacing, and the lowest pin of the upper macro
# has no way in clear of the lower one.
proc stack_column {side patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set layer [[[ord::get_db] getTech] findLayer M4]
  set step [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
  set gap [expr {4 * $step}]
  set top [expr {[$core yMax] + $gap}]
  foreach pattern [lreverse $patterns] {
    set inst [lane_macro $pattern]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set bottom [expr {($top - $gap - [$master getHeight]) / $step * $step}]
    set y [expr {$bottom / double($dbu)}]
    if {$side eq "west"} {
      set x [expr {[$core xMin] / double($dbu)}]
      set orientation MY
    } else {
      set x [expr {[$core xMax] / double($dbu) - $width}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set top [[$inst getBBox] yMin]
    puts "macros: [$inst getName] ([$master getName]) at $x $y $orientation"
  }
}

# Place both columns, each listed from south to north
# They stand flush with the north corners of the core and leave the strip
# along the south edge to the link logic by the pins.
stack_column west {*u_plane_a* *u_plane_b* *u_ref_a*u_low* *u_ref_a*u_high*}
stack_column east {*u_raw_a* *u_raw_b* *u_ref_b*u_low* *u_ref_b*u_high*}
