# Worst setup path of each class on a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Sort endpoints and startpoints into registers, memories, lanes and ports
set flops [all_registers -edge_triggered]
set macros [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1" -quiet]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" -quiet]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Report the worst path of each class, one line each, over every clock's group
set report $::env(REPORTS_DIR)/place_path_classes.txt
set channel [open $report w]
proc worst {label args} {
  upvar channel channel
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $channel [format "%-22s no path" $label]
    return
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $channel [format "%-22s %8.1f ps  %s -> %s" $label [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "worst of all"
worst "register to register" -from $flops -to $flops
if {[llength $gates]} {
  worst "into clock gate" -to [get_pins -of_objects $gates -filter "direction == input"]
}
if {[llength $macros]} {
  worst "memory or lane out" -from $macros -to $flops
  worst "into memory or lane" -from $flops -to $macros
}
worst "input to register" -from $inputs -to $flops
worst "register to output" -from $flops -to $outputs
worst "input to output" -from $inputs -to $outputs
close $channel
