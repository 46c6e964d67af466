# Scan chain stitching

# Chains follow a first global placement, made here before the timed one.
# The flops are cut by x into as many strips of equal count as there are
# free scan_in ports. Each chain runs north through the west half of its
# strip and back south through the east half, so both of its ends lie near
# the pins on the south edge. Port buffers come after this step, as for
# every other port.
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

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $max_length} {
  utl::warn FLW 31 "$count scan flops make chains of $length, over $max_length"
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

# Order and wire each chain
set flops [lsort -integer -index 1 $flops]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap flop [concat $north $south] {lindex $flop 0}]

  # Join the scan input, then each flop to the next
  lassign [lindex $ports $chain] input output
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
  lappend report [format "%-14s %-14s %4d flops, %s to %s" [$input getName] [$output getName] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

puts "scan_stitch: $count scan flops in $chains chains of at most $length"
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
