# Picture of the spine with the ECO's cells

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work [file normalize $::env(IMAGE_WORK)]
file mkdir $work

# Read the new cells by kind
set cells {register {} logic {} repair {}}
set list [open $::env(ECO_CELLS)]
foreach line [split [string trim [read $list]] "\n"] {
  lassign [split $line "\t"] name master kind
  dict lappend cells $kind $name
}
close $list
puts "image_eco: [llength [dict get $cells register]] registers, [llength [dict get $cells logic]] logic cells,\
  [llength [dict get $cells repair]] repair cells"

# Frame each half of the spine, below the lanes
set lane_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdr_lane"} {
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {$lane_bottom eq "" || $bottom < $lane_bottom} {
      set lane_bottom $bottom
    }
  }
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half [expr {$die_width / 2}]
set top [expr {$lane_bottom + 6.0}]
set views [list west [list 0 0 $half $top] east [list $half 0 $die_width $top]]

# Draw the outlines, then a dot for each new cell in the colour of its kind
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set colours {register #ff4040 logic #ffe119 repair #42d4f4}
set width 900
foreach {view area} $views {
  save_image -area $area -width $width $work/$view.png
  lassign $area x0 y0 x1 y1
  set scale [expr {$width / ($x1 - $x0)}]
  set height [exec convert $work/$view.png -format %h info:]
  set command [list convert $work/$view.png]
  foreach kind {repair logic register} {
    lappend command -fill [dict get $colours $kind] -stroke none
    foreach name [dict get $cells $kind] {
      set box [[$block findInst $name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x < $x0 || $x > $x1} continue
      set px [expr {round(($x - $x0) * $scale)}]
      set py [expr {round($height - ($y - $y0) * $scale)}]
      lappend command -draw "circle $px,$py [expr {$px + 3}],$py"
    }
  }
  exec {*}$command $work/$view.png
}

# Name the halves and the kinds, and stack them
exec convert $work/west.png -font DejaVu-Sans -pointsize 12 -fill white -gravity SouthWest \
  -annotate +4+3 "spine, west half" $work/west.png
exec convert $work/east.png -font DejaVu-Sans -pointsize 12 -fill white -gravity SouthWest \
  -annotate +4+3 "spine, east half" $work/east.png
set command [list convert -size ${width}x22 xc:black -font DejaVu-Sans -pointsize 12]
set x 8
foreach kind {register logic repair} {
  set count [llength [dict get $cells $kind]]
  lappend command -fill [dict get $colours $kind] -draw "circle [expr {$x + 5}],11 [expr {$x + 9}],11" \
    -fill white -annotate +[expr {$x + 14}]+16 "$count new [expr {$kind eq "repair" ? "repair cells" : "$kind cells"}]"
  incr x 200
}
exec {*}$command $work/legend.png
exec convert $work/west.png -size ${width}x3 xc:#303030 $work/east.png $work/legend.png -append +repage \
  -colors 32 -strip $::env(IMAGE)
puts "image_eco: wrote $::env(IMAGE)"
