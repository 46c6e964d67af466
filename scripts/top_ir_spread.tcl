# Static drop of the top with the lanes' current along their straps

# Inputs
foreach name {IR_LEFS IR_LANE_LEF IR_DEF IR_INSTANCES IR_LANE_MW IR_SOURCES IR_LIMIT_PCT IR_VOLTS IR_RC IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_ir_spread: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(IR_LEFS) $::env(IR_LANE_LEF) $::env(IR_DEF) $::env(IR_INSTANCES) $::env(IR_SOURCES) $::env(IR_RC)] {
  if {![file exists $path]} {
    puts "top_ir_spread: FAIL, $path is missing"
    exit 1
  }
}
file mkdir $::env(IR_OUT)

# Read the layout, the lanes by their cut supply pins
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $::env(IR_LANE_LEF)
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "top_ir_spread: read [llength [$block getInsts]] instances"

# Give each layer the sheet resistance of the platform's wire figures at its
# minimum width, and each cut its figure. M8 and M9 have no figures, and
# take M7's sheet resistance.
set sheet {}
set stream [open $::env(IR_RC)]
while {[gets $stream line] >= 0} {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm_per_um]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    dict set sheet $layer [expr {$kohm_per_um * 1000.0 * $width}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    dict set sheet $layer [expr {$kohm * 1000.0}]
  }
}
close $stream
if {![dict exists $sheet M7] || ![dict exists $sheet V8]} {
  puts "top_ir_spread: FAIL, no M7 or V8 figure in $::env(IR_RC)"
  exit 1
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# Set each instance's power: cells and memories from the workload, lanes at
# their own run's power
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set stream [open $::env(IR_INSTANCES)]
gets $stream
set powered 0
set total 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {$cell eq "hdr_lane"} {
    set watts [expr {$::env(IR_LANE_MW) / 1000.0}]
  }
  if {![dict exists $by_name $name]} {
    puts "top_ir_spread: FAIL, no instance $name in the layout"
    exit 1
  }
  set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
  set total [expr {$total + $watts}]
  incr powered
}
close $stream
puts "top_ir_spread: $powered instances draw [format %.1f [expr {$total * 1000.0}]] mW"

# Read the feed points of each rail: a square of the M9 strap's width at each point
set feeds {}
set stream [open $::env(IR_SOURCES)]
set rail ""
while {[gets $stream line] >= 0} {
  if {[regexp {sources\.(\S+)\s*=} $line -> name]} {
    set rail $name
  }
  if {$rail ne "" && [regexp {\[\s*"(\S+)",\s*([-\d.]+),\s*([-\d.]+)\s*\]} $line -> layer x y]} {
    dict lappend feeds $rail [list $layer $x $y]
  }
}
close $stream

# Solve each rail, fed at its points alone
set dbu [$block getDbUnitsPerMicron]
set worst_all 0.0
set status PASS
foreach rail {VDD VSS} {
  if {![dict exists $feeds $rail]} {
    puts "top_ir_spread: FAIL, no feed points for $rail"
    exit 1
  }
  set net [$block findNet $rail]
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS)
    } elseif {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }

  # Make the rail's own pins plain wires and the feed points its only pins
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [expr {int(0.8 * $dbu)}]
  foreach feed [dict get $feeds $rail] {
    lassign $feed layer x y
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "top_ir_spread: $rail fed at [llength [dict get $feeds $rail]] points"

  # Solve and find the worst pin
  analyze_power_grid -net $rail -voltage_file $::env(IR_OUT)/$rail.voltage.csv
  set stream [open $::env(IR_OUT)/$rail.voltage.csv]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ","]
    set volts [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $stream
  set percent [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status FAIL
  }
  puts [format "top_ir_spread: %s worst drop %.2f%% (%.1f mV) at %s, limit %.1f%%, %s" \
    $rail $percent [expr {$worst * 1000.0}] $where $::env(IR_LIMIT_PCT) $verdict]
}
puts "top_ir_spread: $status"
