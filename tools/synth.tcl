# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells ahead of memories
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)

# Keep every register of the text under its own name and value
# The sign-off check pairs registers with the RTL by name, and the scan
# swap needs the stored value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module apart for the size account
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES)} {
  set_keep_hierarchy -all
}

# Read the design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Read the functional constraints
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# tree's latency gives inputs no extra time: hold it at zero here.
set_clock_latency 0 [all_clocks]

# Leave room for what layout adds after this estimate
# Scan flops, swapped in after the floorplan, cost some 15 ps a path in
# setup time and clock to output, and placed wires cost more than estimated.
set_clock_uncertainty -setup [expr {30 + $::env(SYNTH_MARGIN)}] [all_clocks]
set_layout_estimate -figures {derate 0.05}

# Build and report
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
