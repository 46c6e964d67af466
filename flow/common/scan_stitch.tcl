# Scan chain stitching

# Chains follow a first global placement, made here before the timed one.
# Each clock's flops get chains of their own, and within a clock the flops
# are cut by x into strips of equal count, one a chain. Each chain runs
# north through the west half of its strip and back south through the east
# half, so both of its ends lie at the south edge. Port buffers come after
# this step, as for every other port.
set block [ord::get_db_block]
set max_length 500

# Collect the free scan ports, bit by bit
# A bit is free if its input drives nothing yet. Bits that the RTL already
# wires, such as those of a partition's chains, are left as they are.
proc free_scan_ports {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} continue
    set output [$block findBTerm "scan_out\[$bit\]"]
    if {$output eq "NULL"} {
      utl::error FLW 30 "[$bterm getName] has no scan_out of the same bit"
    }
    dict set found $bit [list $bterm $output]
  }
  return [lmap bit [lsort -integer [dict keys $found]] {dict get $found $bit}]
}
set ports [free_scan_ports $block]
set chains [llength $ports]
if {$chains == 0} {
  utl::error FLW 30 "no free scan_in bit to stitch"
}

# Place the cells for wire length alone
log_cmd global_placement -density $::env(PLACE_DENSITY)

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 32 "no clock port found behind [[$iterm getInst] getName]"
}

# Collect the scan flops with their places, by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port [$inst findITerm CLK]] [list $inst $x $y]
  }
}
set clocks [lsort -dictionary [dict keys $flops]]
set count 0
dict for {clock members} $flops {
  incr count [llength $members]
}

# Share the chains out between the clocks
# Each clock first gets as many as keep its chains within the limit, and
# each chain left over goes to the clock whose chains are longest.
set shares {}
set given 0
foreach clock $clocks {
  set members [llength [dict get $flops $clock]]
  dict set shares $clock [expr {max(1, ($members + $max_length - 1) / $max_length)}]
  incr given [dict get $shares $clock]
}
if {$given > $chains} {
  utl::error FLW 31 "$count scan flops on [llength $clocks] clocks need $given chains of $max_length at most, but $chains scan ports are free"
}
for {} {$given < $chains} {incr given} {
  set busiest {}
  foreach clock $clocks {
    set members [llength [dict get $flops $clock]]
    set length [expr {($members + [dict get $shares $clock] - 1) / [dict get $shares $clock]}]
    if {![llength $busiest] || $length > [lindex $busiest 1]} {
      set busiest [list $clock $length]
    }
  }
  dict incr shares [lindex $busiest 0]
}

# End no chain on a synchronizer's first stage
# Its output would reach a scan output port straight, and a crossing must
# not leave the first stage by any path but the second.
proc first_stage {inst} {
  regexp {sync\.stage1(\$|$)} [$inst getName]
}

proc chain_end_clear {order} {
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} break
  }
  if {$index == [llength $order] - 1} {
    return $order
  }
  set last [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $last
  return $order
}

# Net of a pin, made if the pin has none
proc pin_net {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, and the logic that drove only it
proc prune_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName]), which drove a scan output"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_unread $input
    }
  }
}

# Order and wire each chain, the clocks' chains taking the ports in turn
set orders {}
set report {}
set port 0
set longest 0
foreach clock $clocks {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set share [dict get $shares $clock]
  set length [expr {([llength $members] + $share - 1) / $share}]
  set longest [expr {max($longest, $length)}]
  for {set chain 0} {$chain < $share} {incr chain} {
    set strip [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend orders [list $clock [chain_end_clear [lmap flop [concat $north $south] {lindex $flop 0}]]]
  }
}

foreach entry $orders {
  lassign $entry clock order

  # Join the scan input, then each flop to the next
  lassign [lindex $ports $port] input output
  incr port
  set net [pin_net $block $input [$input getName]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [pin_net $block [$inst findITerm QN] [$inst getName]_scan_qn]
  }

  # Hand the last output to the scan output, and drop its old tie
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL"} {
    prune_unread $old
  }
  lappend report [format "%-14s %-14s %-10s %4d flops, %s to %s" [$input getName] [$output getName] $clock \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

puts "scan_stitch: $count scan flops on [llength $clocks] clocks in $chains chains of at most $longest"
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
