# Static drop of the top with the lanes' current along their straps

# Inputs
foreach name {IR_LEFS IR_LANE_LEF IR_PIECE IR_DEF IR_INSTANCES IR_LANE_MW IR_SOURCES IR_VOLTS IR_RC IR_OUT} {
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
set piece_name [expr {$::env(IR_PIECE) eq "whole" ? "whole pins" : "$::env(IR_PIECE) um pieces"}]

# A run that is given the reports of the coarser pieces also judges the result
set judge [expr {[info exists ::env(IR_COARSER)] && [string trim $::env(IR_COARSER)] ne ""}]
if {$judge} {
  foreach name {IR_LIMIT_PCT IR_TOTAL_LIMIT_PCT IR_SETTLED_PCT IR_LANE_IR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "top_ir_spread: FAIL, $name is not set"
      exit 1
    }
  }
  foreach path [concat $::env(IR_COARSER) $::env(IR_LANE_IR)/VDD.voltage.csv $::env(IR_LANE_IR)/VSS.voltage.csv] {
    if {![file exists $path]} {
      puts "top_ir_spread: FAIL, $path is missing"
      exit 1
    }
  }
}

# Read the layout, the lanes by their cut supply pins
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $::env(IR_LANE_LEF)
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "top_ir_spread: read [llength [$block getInsts]] instances, lanes with $piece_name"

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
set lanes {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
  if {[[$inst getMaster] getName] eq "hdr_lane"} {
    dict set lanes [$inst getName] 1
  }
}
set stream [open $::env(IR_INSTANCES)]
gets $stream
set powered 0
set total 0.0
set listed {}
set absent 0
set absent_watts 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {$cell eq "hdr_lane"} {
    set watts [expr {$::env(IR_LANE_MW) / 1000.0}]
  }
  dict set listed $name 1
  if {![dict exists $by_name $name]} {
    incr absent
    set absent_watts [expr {$absent_watts + $watts}]
    continue
  }
  set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
  set total [expr {$total + $watts}]
  incr powered
}
close $stream
puts "top_ir_spread: $powered instances draw [format %.1f [expr {$total * 1000.0}]] mW"

# Count the cells of the layout that the list leaves without power. Filler,
# decap and tap cells have no signal pin and draw nothing.
set unpowered 0
dict for {name inst} $by_name {
  if {[dict exists $listed $name]} continue
  foreach pin [[$inst getMaster] getMTerms] {
    if {[$pin getSigType] eq "SIGNAL"} {
      incr unpowered
      break
    }
  }
}
puts [format "top_ir_spread: %d listed instances are not in the layout (%.2f mW), %d cells of the layout are not listed" \
  $absent [expr {$absent_watts * 1000.0}] $unpowered]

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
set figures {}
set places {}
set lane_figures {}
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
  set worst -1.0
  set lane_worst -1.0
  while {[gets $stream line] >= 0} {
    set fields [split $line ","]
    set volts [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.3f, %.3f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    if {[dict exists $lanes [lindex $fields 0]] && $drop > $lane_worst} {
      set lane_worst $drop
    }
  }
  close $stream
  if {$worst < 0 || $lane_worst < 0} {
    puts "top_ir_spread: FAIL, no node or no lane in $::env(IR_OUT)/$rail.voltage.csv"
    exit 1
  }
  dict set figures $rail [expr {$worst * 1000.0}]
  dict set places $rail $where
  dict set lane_figures $rail [expr {$lane_worst * 1000.0}]
  puts [format "top_ir_spread: %s, %s worst drop %.3f%% (%.3f mV) at %s" \
    $piece_name $rail [expr {100.0 * $worst / $::env(IR_VOLTS)}] [expr {$worst * 1000.0}] $where]
  puts [format "top_ir_spread: %s, %s worst drop at a lane %.3f%% (%.3f mV)" \
    $piece_name $rail [expr {100.0 * $lane_worst / $::env(IR_VOLTS)}] [expr {$lane_worst * 1000.0}]]
}
if {!$judge} {
  puts "top_ir_spread: solved with $piece_name"
  exit 0
}

# Read the coarser runs' figures, coarsest first
set status PASS
set table {}
foreach report $::env(IR_COARSER) {
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach rail {VDD VSS} {
    if {![regexp -line "^top_ir_spread: (\[^,\]+), $rail worst drop (\\S+)% \\((\\S+) mV\\) at (.*)\$" $text -> name percent millivolts where]} {
      puts "top_ir_spread: FAIL, no $rail figure in $report"
      exit 1
    }
    if {![regexp -line "^top_ir_spread: $name, $rail worst drop at a lane \\S+% \\((\\S+) mV\\)\$" $text -> lane_millivolts]} {
      puts "top_ir_spread: FAIL, no $rail figure at a lane in $report"
      exit 1
    }
    dict set table $name $rail [list $percent $millivolts $where $lane_millivolts]
  }
}
foreach rail {VDD VSS} {
  set millivolts [dict get $figures $rail]
  dict set table $piece_name $rail [list [expr {100.0 * $millivolts / 1000.0 / $::env(IR_VOLTS)}] $millivolts \
    [dict get $places $rail] [dict get $lane_figures $rail]]
}

# Print the drop at each piece length
set columns "%-16s %-18s %-18s %-18s %-18s %-9s %-9s"
puts [format "top_ir_spread: $columns" "lane supply pins" VDD VSS "worst VDD at" "worst VSS at" "VDD lane" "VSS lane"]
dict for {name rails} $table {
  set cells {}
  set points {}
  set lane_cells {}
  foreach rail {VDD VSS} {
    lassign [dict get $rails $rail] percent millivolts where lane_millivolts
    lappend cells [format "%.3f%% (%.2f mV)" $percent $millivolts]
    set point $where
    regexp {\(.*\)$} $where point
    lappend points $point
    lappend lane_cells [format "%.2f mV" $lane_millivolts]
  }
  puts [format "top_ir_spread: $columns" $name {*}$cells {*}$points {*}$lane_cells]
}

# Judge the finest pieces against the top's share, and the last two lengths
# against each other
set names [dict keys $table]
if {[llength $names] < 2} {
  puts "top_ir_spread: FAIL, no coarser run to compare with"
  exit 1
}
set coarser [lindex $names end-1]
foreach rail {VDD VSS} {
  set millivolts [dict get $figures $rail]
  set percent [expr {100.0 * $millivolts / 1000.0 / $::env(IR_VOLTS)}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status FAIL
  }
  puts [format "top_ir_spread: %s top drop %.3f%% (%.2f mV), limit %.1f%%, %s" \
    $rail $percent $millivolts $::env(IR_LIMIT_PCT) $verdict]

  set before [lindex [dict get $table $coarser $rail] 1]
  set change [expr {100.0 * abs($millivolts - $before) / $millivolts}]
  set verdict [expr {$change <= $::env(IR_SETTLED_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status FAIL
  }
  puts [format "top_ir_spread: %s change from %s %.1f%%, at most %.1f%%, %s" \
    $rail $coarser $change $::env(IR_SETTLED_PCT) $verdict]
}

# Add each rail's drop inside the lane, from the lane's own sign-off run
foreach rail {VDD VSS} {
  set stream [open $::env(IR_LANE_IR)/$rail.voltage.csv]
  gets $stream
  set lane -1.0
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ","] end]
    set drop [expr {$rail eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {$drop > $lane} {
      set lane $drop
    }
  }
  close $stream
  if {$lane < 0} {
    puts "top_ir_spread: FAIL, no node in $::env(IR_LANE_IR)/$rail.voltage.csv"
    exit 1
  }
  set top_percent [expr {100.0 * [dict get $figures $rail] / 1000.0 / $::env(IR_VOLTS)}]
  set lane_percent [expr {100.0 * $lane / $::env(IR_VOLTS)}]
  set sum [expr {$top_percent + $lane_percent}]
  set verdict [expr {$sum <= $::env(IR_TOTAL_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status FAIL
  }
  puts [format "top_ir_spread: %s total drop %.3f%% top + %.3f%% lane = %.3f%% (%.2f mV), limit %.1f%%, %s" \
    $rail $top_percent $lane_percent $sum [expr {[dict get $figures $rail] + $lane * 1000.0}] $::env(IR_TOTAL_LIMIT_PCT) $verdict]
}

# Refuse a power list that does not fit the layout
if {$absent > 0 || $unpowered > 0} {
  puts "top_ir_spread: FAIL, the instance list does not fit the layout"
  set status FAIL
}
puts "top_ir_spread: $status"
