# Flat timing of the top and its lanes

source [file join [file dirname [info script]] flat_design.tcl]

# Derate the lanes' memories as the lane's constraints do
# The top's constraints name only the top's own memories, and every
# fakeram view has a typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram*]

# Sum up setup and hold over every endpoint
puts "flat_timing: $corner $mode: timing the flat design"
set failing 0
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  puts [format "flat_timing: %s %s %s worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $corner $mode $check $worst [expr {min($worst, 0.0)}] $total $count]
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts [format "flat_timing: %s %s %s worst path %s to %s" $corner $mode $check \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$worst < 0.0} {
    incr failing
  }
}

# Report the worst paths across a lane boundary
set boundary [get_pins [lmap lane $lanes {string cat $lane /*}]]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -sort_by_slack]
  if {![llength $ends]} {
    puts "flat_timing: $corner $mode $check no timed path crosses a lane boundary"
    incr failing
    continue
  }
  set end [lindex $ends 0]
  puts [format "flat_timing: %s %s %s worst across a lane boundary %.1f ps, %s to %s" \
    $corner $mode $check [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1
}

# Show every failing group's worst paths in full
foreach {side check} {max setup min hold} {
  if {[sta::worst_slack -$side] < 0.0} {
    puts "flat_timing: $corner $mode failing $check paths"
    report_checks -path_delay $side -slack_max 0.0 -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1
  }
}

if {$failing} {
  puts "flat_timing: $corner $mode FAIL"
} else {
  puts "flat_timing: $corner $mode PASS"
}
