# Finish of the placed lane

# Give each constant output a tie cell of its own
source [file join [file dirname [file normalize [info script]]] ../common/port_ties.tcl]
detailed_placement
check_placement -verbose
