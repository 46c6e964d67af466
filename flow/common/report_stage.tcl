# Timing and clock figures of a level after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Read extracted parasitics where the stage has them, else estimate
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the worst paths at each corner
set report $::env(REPORTS_DIR)/${stage}_timing.txt
set channel [open $report w]
close $channel
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Collect the clock arrival of each register and macro clock pin
# Each arrival is taken midway between its early and late value, as the
# port budgets take it.
proc clock_arrivals {corner} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
    }
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set arrival [expr {($early + $late) / 2}]
    if {[get_full_name [$pin instance]] in $blocks} {
      lappend macros [get_full_name $pin] $arrival
    } else {
      lappend registers $arrival
    }
  }
  return [list $registers $macros]
}

# Sum up each corner in a few lines
set summary $::env(REPORTS_DIR)/${stage}_summary.txt
set channel [open $summary w]
foreach corner $::env(CORNERS) {
  with_output_to_variable setup {report_checks -path_delay max -scenes $corner -format slack_only -digits 1}
  with_output_to_variable hold {report_checks -path_delay min -scenes $corner -format slack_only -digits 1}
  regexp {([-0-9.]+)\s*$} [string trim $setup] -> setup_slack
  regexp {([-0-9.]+)\s*$} [string trim $hold] -> hold_slack
  lassign [clock_arrivals $corner] registers macros
  set registers [lsort -real $registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set low [lindex $registers 0]
  set high [lindex $registers end]
  dict for {pin arrival} $macros {
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts $channel [format "%s: setup slack %s ps, hold slack %s ps" $corner $setup_slack $hold_slack]
  puts $channel [format "%s: clock arrival %.1f to %.1f ps, mean %.1f ps over %d registers, spread %.1f ps with %d macro pins" \
    $corner $low $high $mean [llength $registers] [expr {$high - $low}] [expr {[dict size $macros]}]]
}
close $channel
