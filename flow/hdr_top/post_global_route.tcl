# Port buffers and more rerouting rounds after the repairs

# Buffer the ports that repair left on logic, and route the change
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] ../common/port_buffers.tcl]
detailed_placement
global_route -end_incremental

# The last incremental route after the repairs runs only a few passes, and
# left some 20 tracks over the reserve among the buses that cross the middle
# of the spine. Each further incremental round reroutes the nets around
# what is left (26, 14, 6 tracks in the first three), so six rounds are run.
# A full route from scratch did worse here (76 tracks).
for {set round 0} {$round < 6} {incr round} {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
}
