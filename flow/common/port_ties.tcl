# Tie cells for constant outputs

# Give each constant output a tie cell of its own at its pin
# Synthesis ties all constant outputs of one value to one net. At the top,
# wires from the shared tie cell to the pins broke the slew limit, and in a
# block the shared net joins pins that the parent keeps apart, which its LVS
# reports as shorts. Each such port gets its own tie cell at the pin, and
# the shared cells left without a load are removed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set tied 0
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue

  # Follow the port's drivers through buffers to a tie cell
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend chain $driver
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {![llength $chain] || ![string match TIE* [[[lindex $chain end] getMaster] getName]]} continue
  lappend shared {*}$chain

  # Drive the port from a new tie cell at the pin
  set tie [odb::dbInst_create $block [[lindex $chain end] getMaster] "port_tie_$tied"]
  set tie_net [odb::dbNet_create $block "port_tie_${tied}_net"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $bterm disconnect
  $bterm connect $tie_net
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - $dbu, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $dbu, ([$pin yMin] + [$pin yMax]) / 2))}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr tied
}

# Remove the shared buffers and tie cells that now drive nothing, with their nets
set removed 0
set left [lsort -unique $shared]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $left {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL" && [llength [$output getBTerms]] + [llength [$output getITerms]] > 1} {
      lappend kept $inst
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    foreach net $inputs {
      if {[llength [$net getBTerms]] + [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set changed 1
  }
  set left $kept
}
global_connect
puts "port_ties: $tied constant outputs on tie cells of their own, $removed shared cells removed"
