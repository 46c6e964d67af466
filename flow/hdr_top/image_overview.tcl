# Overview picture of the routed top

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work [file normalize $::env(IMAGE_WORK)]
file mkdir $work

# List the spine's units with their colours
set units {
  u_read_dist #3cb44b hdr_read_dist
  u_fetch     #42d4f4 hdr_fetch
  u_writeback #f032e6 hdr_writeback
  u_vectors   #4363d8 hdr_vectors
  u_regs      #e6194b hdr_regs
  u_cfg_cdc   #f58231 hdr_cfg_cdc
}
set unit_names [lmap {unit colour module} $units {set unit}]

# Name each cell by the unit in its instance name
# Synthesis keeps the unit's name on registers only, so most gates and the
# buffers of repair start unnamed.
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit] && $unit in $unit_names} {
    set unit_of($name) $unit
  } elseif {![string match clkbuf* $name]} {
    lappend unnamed $inst
  }
}
puts "image_overview: [array size unit_of] cells named, [llength $unnamed] unnamed"

# Give each unnamed cell the unit of most of its neighbours on signal nets,
# pass by pass outwards from the named cells
while {[llength $unnamed]} {
  set left {}
  array unset found
  foreach inst $unnamed {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists unit_of($other_name)]} {
          incr votes($unit_of($other_name))
        }
      }
    }
    set best {}
    set most 0
    foreach {unit count} [array get votes] {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    if {$most} {
      set found([$inst getName]) $best
    } else {
      lappend left $inst
    }
  }
  if {![array size found]} break
  array set unit_of [array get found]
  set unnamed $left
}
puts "image_overview: [array size unit_of] cells given a unit, [llength $unnamed] left out"

# Find the lanes and the memories
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "hdr_lane"} {
    lappend lanes $inst
  } elseif {[string match fakeram* $master_name]} {
    lappend memories $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set lane_bottom [expr {[[[lindex $lanes 0] getBBox] yMin] / double($dbu)}]

# Frame a small view of the whole die, then each half of the spine at twice
# its scale, with the lanes' pin edge
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half [expr {$die_width / 2}]
set spine_view_top [expr {$lane_bottom + 6.0}]
set views [list \
  overview [list 0 0 $die_width $die_height] 240 \
  west [list 0 0 $half $spine_view_top] 480 \
  east [list $half 0 $die_width $spine_view_top] 480]

# Draw outlines and highlights only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false

proc save_views {layer} {
  foreach {view area width} $::views {
    save_image -area $area -width $width $::work/${view}_$layer.png
  }
}

# Highlights are drawn only with the GUI open, so the script runs under
# openroad -gui on the offscreen platform.
proc highlight_only {insts} {
  gui::clear_highlights -1
  foreach name $insts {
    gui::highlight_inst $name 0
  }
}

# Save the outlines
save_views base

# Save each unit's cells alone, highlighted
foreach {unit colour module} $units {
  set cells {}
  foreach {name cell_unit} [array get unit_of] {
    if {$cell_unit eq $unit} {
      lappend cells $name
    }
  }
  highlight_only $cells
  save_views $unit
}

# Save the lanes and the memories
highlight_only [lmap inst $lanes {$inst getName}]
save_views lanes
highlight_only [lmap inst $memories {$inst getName}]
save_views memories

# Save the lane links: every signal net with a pin on a lane
gui::clear_highlights -1
set links {}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend links [$net getName]
    }
  }
}
set links [lsort -unique $links]
foreach name $links {
  gui::highlight_net $name 0
}
save_views links
puts "image_overview: [llength $links] lane links, [llength $memories] memories"

# Colour each layer and lay it over the outlines
# A highlight is drawn green over grey outlines, so green less red is the
# layer's own coverage. The lane links go under the cells and are dimmed,
# because some 1,600 of them run along the top of the spine.
set layers [list lanes #303030 1 30]
lappend layers links #ffffff 0.5 50
foreach {unit colour module} $units {
  lappend layers $unit $colour 1 50
}
lappend layers memories #ffe119 1 30
foreach {view area width} $views {
  set size [exec convert $work/${view}_base.png -format %wx%h info:]
  set command [list convert $work/${view}_base.png]
  foreach {layer colour opacity level} $layers {
    lappend command ( -size $size xc:$colour \
      ( $work/${view}_$layer.png -alpha off -separate -delete 2 +swap -compose minus_src -composite \
        -level 0,$level% -evaluate multiply $opacity ) \
      -alpha off -compose CopyOpacity -composite ) -compose Over -composite
  }
  exec {*}$command $work/$view.png
}

# Name the lanes in the overview and the halves of the spine
set scale [expr {240 / $die_width}]
set command [list convert $work/overview.png -font DejaVu-Sans -pointsize 10 -fill white -gravity Center]
foreach lane $lanes {
  set box [$lane getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu * $scale - 120)}]
  set y [expr {round(($die_height / 2 - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) * $scale)}]
  lappend command -annotate [format %+d%+d $x $y] [$lane getName]
}
exec {*}$command $work/overview.png
exec convert $work/west.png -font DejaVu-Sans -pointsize 11 -fill white -gravity SouthWest \
  -annotate +4+3 "spine, west half" $work/west.png
exec convert $work/east.png -font DejaVu-Sans -pointsize 11 -fill white -gravity SouthEast \
  -annotate +4+3 "spine, east half" $work/east.png

# Draw the legend beside the overview
set entries [lmap {unit colour module} $units {list $colour $module}]
lappend entries {#ffe119 memories} {#b4b4b4 {lane links}}
set height [exec convert $work/overview.png -format %h info:]
set command [list convert -size 240x$height xc:black -font DejaVu-Sans -pointsize 11]
set index 0
foreach entry $entries {
  lassign $entry colour text
  set x [expr {12 + $index / 4 * 114}]
  set y [expr {10 + $index % 4 * 24}]
  lappend command -fill $colour -draw "rectangle $x,[expr {$y + 2}] [expr {$x + 10}],[expr {$y + 12}]" \
    -fill white -annotate +[expr {$x + 16}]+[expr {$y + 11}] $text
  incr index
}
exec {*}$command $work/legend.png

# Stack the views and keep to the colours drawn, which keeps the file small
set palette [list black #303030 #606060 #8c8c8c #b4b4b4 white #ffe119]
foreach {unit colour module} $units {
  lappend palette $colour
}
exec convert -size 1x1 {*}[lmap colour $palette {string cat xc:$colour}] +append $work/palette.png
exec convert ( $work/overview.png $work/legend.png +append ) \
  -size 480x3 xc:#303030 $work/west.png -size 480x3 xc:#303030 $work/east.png -append +repage \
  +dither -remap $work/palette.png -strip $::env(IMAGE)
puts "image_overview: wrote $::env(IMAGE)"
