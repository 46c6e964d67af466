# Lane pin placement

# Ports matching the patterns, in the order given, buses by bit
proc lane_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Snap x to the nearest M5 track
proc on_track {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set track [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

# Place a row of pins on the south edge, from x to the east or the west
# Pins stand three M5 tracks apart.
proc place_row {names x direction} {
  set pitch 0.144
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] 0.042] -force_to_die_boundary
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

set block [ord::get_db_block]
set middle [on_track [expr {[[$block getDieArea] dx] / 2.0 / [$block getDbUnitsPerMicron]}]]

# Put the clock in the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list $middle 0.042] -force_to_die_boundary

# Place the west groups outwards from the clock
# The fill link is nearest the clock, then reset, settings and scan
# controls, with a gap of 1 um between groups.
set gap 1.0
set x [expr {$middle - $gap}]
set x [expr {[place_row [lreverse [lane_ports {in_valid in_ready in_kind* in_data*}]] $x -1] - $gap}]
set x [expr {[place_row [lreverse [lane_ports {rst_n}]] $x -1] - $gap}]
set x [expr {[place_row [lreverse [lane_ports {cfg_*}]] $x -1] - $gap}]
set x [place_row [lreverse [lane_ports {scan_en test_mode scan_in*}]] $x -1]

# Place the east groups outwards from the clock
set x [expr {$middle + $gap}]
set x [expr {[place_row [lane_ports {out_valid out_ready out_kind out_data*}] $x 1] + $gap}]
set x [expr {[place_row [lane_ports {tile_req idle}] $x 1] + $gap}]
set x [place_row [lane_ports {scan_out*}] $x 1]

# Check that every port found its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 11 "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
