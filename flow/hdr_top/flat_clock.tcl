# Flat clock and timing of the top with its lanes

# Read one corner's cells and memories, then both netlists, the lanes as
# their routed gates rather than their timing view
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hdr_top

# Annotate the top's wires and each lane's own
read_spef $::env(FLAT_TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set corner $::env(FLAT_CORNER)

# Collect the core clock's arrival at every register and memory clock pin
# Each arrival is taken midway between its early and late value, as the
# port budgets take it; the late values give the insertion delay.
set arrivals {}
set latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
  set name [get_full_name $pin]
  set group [expr {[string match u_lane* $name] ? "lane" : "spine"}]
  if {[string match *u_ram*/clk $name] || [string match *u_low/clk $name] || [string match *u_high/clk $name]} {
    append group " memory"
  }
  dict lappend arrivals $group [expr {($early + $late) / 2}]
  set latest [expr {max($latest, $late)}]
}

# Sum up by group and over the hierarchy
set everything {}
dict for {group values} $arrivals {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "flat_clock: %s %s: %d pins, arrival %.1f to %.1f ps, mean %.1f ps" \
    $corner $group [llength $values] [lindex $values 0] [lindex $values end] $mean]
  lappend everything {*}$values
}
set everything [lsort -real $everything]
puts [format "flat_clock: %s all: %d pins, insertion delay at most %.1f ps, skew %.1f ps" \
  $corner [llength $everything] $latest [expr {[lindex $everything end] - [lindex $everything 0]}]]

# Report the worst flat paths, the lanes' own among them
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "flat_clock: $corner worst setup [lindex $setup end] ps, hold [lindex $hold end] ps"
