# Global route of a placed level, for its congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route with overflow allowed, so that the figures come out whatever they are
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
