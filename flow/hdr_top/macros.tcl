# Lane and memory placement of hdr_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macro origins snap to 0.432 um in x (sites and M3 to M5 tracks) and 2.16 um in y (rows and M4 tracks)
proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lanes in a row along the north edge, u_lane0 at the west.
# The channels between them carry only the grid, so they are kept at 10 um of the allowed 12.
set lanes [instances_of hdr_lane]
if {[llength $lanes] != 4} {
  error "expected four hdr_lane instances, found [llength $lanes]"
}
lassign [master_size hdr_lane] lane_width lane_height
set lane_pitch [snap_up [expr {$lane_width + 10.0}] 0.432]
set lane_span [expr {3 * $lane_pitch + $lane_width}]
if {$lane_span > $core_right - $core_left || $lane_pitch - $lane_width > 12.0} {
  error "lanes of $lane_width um do not fit the core with channels of 12 um at most"
}
set lane_left [snap_down [expr {($core_left + $core_right - $lane_span) / 2}] 0.432]
set lane_bottom [snap_down [expr {$core_top - $lane_height}] 2.16]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$lane_left + $index * $lane_pitch}]
  place_macro -macro_name [lindex $lanes $index] -location [list $x $lane_bottom] -orientation R0
}
puts "Lanes of $lane_width x $lane_height um at y $lane_bottom, channels [expr {$lane_pitch - $lane_width}] um"

# Spine between the core's south edge and the lanes, less a 2 um halo under them
set halo 2.0
set spine_top [expr {$lane_bottom - $halo}]
set die_middle [expr {($core_left + $core_right) / 2}]

# The memories stand upright with their pins, which the kit's view has on its west edge on M4,
# facing the middle of the die. Turned on their side, the pins lie across the M4 tracks and inside
# the memory's M4 blockage, and the router finds no way into them.
# R0 keeps the pins on the west edge, MY turns them to the east.
proc facing_middle {x width middle} {
  expr {$x + $width / 2 < $middle ? "MY" : "R0"}
}

# Vector memories on the spine's south edge, at 0.8 of the lane's width for lanes 0 and 2 and 0.2
# for lanes 1 and 3. Lanes 0 and 3 have theirs under the part nearest the middle, which keeps them
# nearer the spine's clock leaves, and lanes 1 and 2 under the part farthest from it.
set vectors [instances_of fakeram7_256x32]
if {[llength $vectors] != 4} {
  error "expected four fakeram7_256x32 instances, found [llength $vectors]"
}
lassign [master_size fakeram7_256x32] vector_width vector_height
set vector_bottom [snap_up [expr {$core_bottom + $halo}] 2.16]
for {set index 0} {$index < 4} {incr index} {
  set lane_x [expr {$lane_left + $index * $lane_pitch}]
  set quarter [expr {$index % 2 ? 0.2 : 0.8}]
  set x [snap_down [expr {$lane_x + $quarter * $lane_width - $vector_width / 2}] 0.432]
  place_macro -macro_name [lindex $vectors $index] -location [list $x $vector_bottom] \
    -orientation [facing_middle $x $vector_width $die_middle]
}

# Staging pair about the middle, against the lanes' halo, their pins facing each other across the
# write-back logic. They stand 120 um apart, so that the buses that cross the middle of the spine,
# where they are most, keep every layer over its full height. Side by side, the pair left the
# crossing buses only the height beside them, and global routes overflowed at the pair's edges.
set staging [instances_of fakeram_256x64]
if {[llength $staging] != 2} {
  error "expected two fakeram_256x64 instances in the top, found [llength $staging]"
}
lassign [master_size fakeram_256x64] staging_width staging_height
set staging_gap 120.0
set staging_bottom [snap_down [expr {$spine_top - $staging_height}] 2.16]
set west_x [snap_down [expr {$die_middle - $staging_gap / 2 - $staging_width}] 0.432]
set east_x [snap_up [expr {$die_middle + $staging_gap / 2}] 0.432]
place_macro -macro_name [lindex $staging 0] -location [list $west_x $staging_bottom] -orientation MY
place_macro -macro_name [lindex $staging 1] -location [list $east_x $staging_bottom] -orientation R0

# Keep standard cells in the spine: rows that reach into the lanes' halo are removed
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $spine_top * $dbu} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Spine rows up to $spine_top um, $removed rows removed above it"
