# Scan flop swap

# Replace each plain rising-edge flop by its scan twin of the same size and
# flavour. The twins store the same value (QN is the inverse of the mux
# output), so the function is unchanged while scan_en is low. The scan
# input is tied to the flop's own output until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "scan_en drives no net"
}

set swapped 0
set refused {}
set asynchronous {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]

  # Keep what is not a flop, and refuse flops that have no twin
  # Flops with an asynchronous reset, which only a reset synchronizer may
  # have, stay out of scan: no scan flop of the kit has such a reset.
  if {![regexp {^(DFF|SDF)} $name]} continue
  if {[string match SDF* $name]} continue
  if {[string match DFFASRHQN* $name]} {
    lappend asynchronous [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  # Note the connections, then rebuild the instance on the twin
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${inst_name}_scan_qn]
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {[llength $refused]} {
  utl::error FLW 21 "[llength $refused] flops have no scan twin: [lrange $refused 0 4]"
}
puts "scan_swap: $swapped flops swapped for scan flops"
if {[llength $asynchronous]} {
  puts "scan_swap: [llength $asynchronous] flops with an asynchronous reset left out: $asynchronous"
}
