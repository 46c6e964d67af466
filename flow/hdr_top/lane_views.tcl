# Lane views from the placed lane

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
# The lane has no clock tree yet, so its clock stays ideal, as the top's
# does at placement. The constraints are read without the port drivers,
# which a model would count into every arc.
if {[info exists ::env(VIEW_LIB)]} {
  set ::writing_views 1
  read_sdc $::env(VIEW_SDC)
  source $::env(VIEW_PARASITICS)
  estimate_parasitics -placement
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIB)
}
