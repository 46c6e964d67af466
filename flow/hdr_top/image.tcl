# Picture of the placed top

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show the macros and the density of the placed cells, which are too small
# to draw at this scale, without the grid's straps and mesh over them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 640 {*}$options \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE)
