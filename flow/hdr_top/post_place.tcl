# Setup repair of the placed top

# Repair setup before the clock tree. The links to the outer lanes and the
# AXI pin paths are long wires, which the timing-driven placer leaves from
# 50 ps ahead to 100 ps short of the period, depending on the run. Hold waits
# for the clock tree, since ideal clocks tell nothing of it.
repair_timing_helper -setup

# Give each constant output a tie cell of its own
source [file join [file dirname [file normalize [info script]]] ../common/port_ties.tcl]
detailed_placement
check_placement -verbose
