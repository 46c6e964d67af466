# Netlist of a placed level, and a copy for the equivalence check

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)

# Take the scan outputs off the copy, since the RTL drives them low
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_FOR_EQUIVALENCE)
