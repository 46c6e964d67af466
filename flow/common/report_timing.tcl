# Timing of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Write the worst paths in full, then one line for each endpoint
set report $::env(REPORTS_DIR)/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format summary >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# Sum up in a few lines
set summary $::env(REPORTS_DIR)/place_timing_summary.txt
set channel [open $summary w]
set period [get_property [get_clocks clk] period]
set wns [sta::worst_slack -max]
puts $channel [format "setup WNS %.1f ps (%.1f%% of the period), TNS %.1f ps at SS" \
  $wns [expr {100.0 * $wns / $period}] [sta::total_negative_slack -max]]
puts $channel [format "hold WNS %.1f ps at FF, ideal clocks" [sta::worst_slack -min]]
close $channel
