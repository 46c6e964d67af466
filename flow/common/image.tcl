# Picture of a layout

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and straps, without the rails and cell pins
save_image -width 480 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
