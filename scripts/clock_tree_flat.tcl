# Flat clock tree of the top and its lanes

source [file join [file dirname [info script]] flat_design.tcl]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)

# Take the tree's own delays
# The on-chip variation derates are margins of the timing checks, not a
# property of the tree, so they are removed before the arrivals are read.
unset_timing_derate

# Collect the core clock's rising arrival at every register and memory clock pin
# Each insertion delay counts from the clk pin, so the delay of the port's
# driving cell is left out. Late arrivals are judged, and skew compares late
# with late. Early ones are a little shorter even without derates, because
# the kit's Liberty gives each input pin a range of capacitance.
with_output_to_variable text {report_arrival -digits 3 [get_ports clk]}
if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> start]} {
  error "no rising clk edge at the clk port"
}
set arrivals {}
set early {}
set sinks [all_registers -clock clk -clock_pins]
foreach pin $sinks {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "spine"}]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append group " memories"
  } else {
    append group " registers"
  }
  dict lappend arrivals $group [list [expr {[get_property $pin arrival_max_rise] - $start}] $name]
  lappend early [expr {[get_property $pin arrival_min_rise] - $start}]
}

# Find the clock pins that no clock reaches
set reached {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set reached [get_full_name $pin] 1
  }
}
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}

# Check that every memory is among them
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_pins 0
dict for {group values} $arrivals {
  if {[string match "* memories" $group]} {
    incr memory_pins [llength $values]
  }
}

# Sum up by group and over the whole hierarchy
puts "clock_tree_flat: $corner: insertion delay from the clk pin at [llength $sinks] clock pins"
set everything {}
foreach group [lsort [dict keys $arrivals]] {
  set values [lsort -real -index 0 [dict get $arrivals $group]]
  set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
  puts [format "clock_tree_flat: %s %-16s %6d pins, %6.1f to %6.1f ps, mean %6.1f ps" $corner $group \
    [llength $values] [lindex $values 0 0] [lindex $values end 0] $mean]
  lappend everything {*}$values
}
set everything [lsort -real -index 0 $everything]
set mean [expr {[tcl::mathop::+ {*}[lmap value $everything {lindex $value 0}]] / [llength $everything]}]
puts [format "clock_tree_flat: %s mean %.1f ps over every pin" $corner $mean]
lassign [lindex $everything 0] least least_pin
lassign [lindex $everything end] most most_pin
set skew [expr {$most - $least}]
puts [format "clock_tree_flat: %s earliest %.1f ps at %s" $corner $least $least_pin]
puts [format "clock_tree_flat: %s latest %.1f ps at %s" $corner $most $most_pin]
set early [lsort -real $early]
puts [format "clock_tree_flat: %s early arrivals %.1f to %.1f ps" $corner [lindex $early 0] [lindex $early end]]

set failing 0
if {[llength $unreached]} {
  puts "clock_tree_flat: $corner [llength $unreached] register clock pins reached by no clock, the first [lindex $unreached 0]"
  incr failing
}
if {$memory_pins != [llength $memories]} {
  puts "clock_tree_flat: $corner $memory_pins memory clock pins timed of [llength $memories] memories"
  incr failing
}
puts [format "clock_tree_flat: %s insertion delay %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $corner $least $most $insertion_limit $skew $skew_limit]
if {$most > $insertion_limit} {
  puts [format "clock_tree_flat: %s insertion delay over the limit by %.1f ps" $corner [expr {$most - $insertion_limit}]]
  incr failing
}
if {$skew > $skew_limit} {
  puts [format "clock_tree_flat: %s skew over the limit by %.1f ps" $corner [expr {$skew - $skew_limit}]]
  incr failing
}

if {$failing} {
  puts "clock_tree_flat: $corner FAIL"
} else {
  puts "clock_tree_flat: $corner PASS"
}
