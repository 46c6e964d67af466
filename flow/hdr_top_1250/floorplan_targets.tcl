# Top floorplan targets of the grade

source flow/hdr_top/floorplan_targets.tcl

# Spine
# The grade's lane is 1.08 um taller, and the roundings of the die height
# and of the lanes' south edge then take 0.92 um from the 54 um set for the
# spine. The nets that cross its middle need 53 um.
dict set targets spine_height 53.0
