# Picture of the routed top

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show the signal and clock wires of the spine without the supply mesh,
# which would cover them, and the lanes as their outlines
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
