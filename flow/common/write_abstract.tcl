# Abstract of a hardened level

# Read one corner alone, where a timing view is asked for
# With several corners loaded, each view would get the slow corner's clock
# to output, which hides hold misses at the top.
if {[info exists ::env(VIEW_LIB)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_DB)

# Write the LEF where asked
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Write the timing view where asked
# The constraints are read against the built tree, without the port
# drivers: the model would count a driving cell into every arc, and the
# top's own cells drive these ports. The tree inside the level counts from
# its clock pin.
if {[info exists ::env(VIEW_LIB)]} {
  set ::clock_tree_built 1
  set ::writing_views 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIB)
}
