# Buffers at ports

# Put a buffer between each signal port and the logic that it meets
# Timing repair on the global routes can rebuffer a port's net and leave a
# gate on the port itself (ahb_hwdata[3] fed an AND2 beside its repair
# buffer), which the port budgets and the port buffer rule both forbid. Such
# a port gets a new buffer at its pin that takes over every load, or that
# drives the port from the old driver.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

  # Find the loads or the driver that are not buffers, delay buffers (HB)
  # included
  set loads {}
  set bare 0
  set driver NULL
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      if {![string match BUF* $master] && ![string match HB* $master] && ![string match TIE* $master]} {
        set bare 1
      }
    } else {
      lappend loads $iterm
      if {![string match BUF* $master] && ![string match HB* $master]} {
        set bare 1
      }
    }
  }
  if {!$bare} continue

  # Insert the buffer on the side of the logic
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$buffered"]
  set inner [odb::dbNet_create $block "port_buffer_${buffered}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - $dbu, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $dbu, ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port_buffers: [$bterm getName] buffered"
  incr buffered
}
global_connect
puts "port_buffers: $buffered ports buffered"
