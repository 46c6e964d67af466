# Port timing of a level or of its Liberty view

set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set source $::env(READBACK_SOURCE)
set netlist $::env(READBACK_NETLIST)
set report_file $::env(READBACK_REPORT)
set label "liberty_readback: $level $corner $source"

# Read the corner's cells and memories, and the lanes' view at the top
puts "$label: reading Liberty"
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}

# Read the routed netlist with the corner's extraction
if {$source eq "layout"} {
  puts "$label: reading $netlist and $::env(READBACK_SPEF)"
  read_verilog $netlist
  link_design $level
  read_spef $::env(READBACK_SPEF)
  report_parasitic_annotation
}

# Or put the view alone into a netlist with the level's own ports
# The ports are taken from the routed netlist's declarations, so that the
# constraints find the same names.
if {$source eq "view"} {
  puts "$label: reading $::env(READBACK_VIEW)"
  read_liberty $::env(READBACK_VIEW)
  set declarations {}
  set names {}
  set netlist_channel [open $netlist]
  while {[gets $netlist_channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist_channel
  if {![llength $names]} {
    error "$label: no port declarations found in $netlist"
  }
  set wrapper [file rootname $report_file].v
  set wrapper_channel [open $wrapper w]
  puts $wrapper_channel "module ${level}_view ([join $names {, }]);"
  puts $wrapper_channel [join $declarations \n]
  puts $wrapper_channel " $level view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper_channel "endmodule"
  close $wrapper_channel
  read_verilog $wrapper
  link_design ${level}_view
}

# Constrain as the view was written: no port drivers, the clocks counted
# from their ports, no on-chip variation
puts "$label: reading $::env(READBACK_SDC)"
set ::writing_views 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Clear the port delays, which the view leaves out
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# Keep the worst figure of each kind, port and clock
proc keep {kind port clock value side} {
  global worst
  set key [list $kind [get_full_name $port] $clock]
  if {![info exists worst($key)] || ($side eq "max" ? $value > $worst($key) : $value < $worst($key))} {
    set worst($key) $value
  }
}

# Time every port against each clock in turn, from a port delay of zero
# A setup figure is the data delay less the clock latency plus the
# register's setup time, and a hold figure the clock latency less the data
# delay plus the hold time, as the view's constraints mean them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "$label: timing [llength $inputs] inputs and [llength $outputs] outputs on $name"
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $inputs {
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check] || [get_name [$end target_clk]] ne $name} {
        continue
      }
      if {[$end min_max] eq "max"} {
        keep setup $port $name [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}] max
      } else {
        keep hold $port $name [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}] max
      }
    }
  }

  set count [expr {2 * [llength $outputs]}]
  foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
    foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
      if {![$end is_output_delay] || [get_name [$end target_clk]] ne $name} {
        continue
      }
      keep $kind [$end pin] $name [$end data_arrival_time] $side
    }
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# Write one line a figure, in ps
set report_channel [open $report_file w]
foreach key [lsort [array names worst]] {
  puts $report_channel [format "%s %s %s %.2f" {*}$key [expr {$worst($key) * 1e12}]]
}
close $report_channel
puts "$label: [array size worst] figures written to $report_file"
