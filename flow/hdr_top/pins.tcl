# Pin sides of hdr_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pitch 0.144

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc constrain {side from to names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side $from $to] -pin_names $names -group -order
}

# Span in x of a group of the lane's pins, in the top's coordinates
proc lane_pin_span {lane pattern} {
  set inst [[ord::get_db_block] findInst $lane]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] origin_x origin_y
  set xs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend xs [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Move a coordinate onto the nearest track of a layer, in x for an upright layer and in y for a
# flat one, since the router keeps wires of their own direction on the tracks
proc on_track {value layer_name axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set tracks [expr {round(($value * $dbu - $origin) / double($step))}]
  expr {($origin + $tracks * $step) / double($dbu)}
}

# Core clock at the middle of the south edge, where the AXI pin registers sit
place_pin -pin_name clk -layer M5 -location [list [on_track $die_middle M5 x] 0] -pin_size {0.024 0.4}

# AXI on the south edge about the clock, three M5 tracks apart: the read channels to the west,
# the write channels to the east
set read_address [concat [bus m_axi_arid 0 2] [bus m_axi_araddr 0 39] [bus m_axi_arlen 0 7] [bus m_axi_arsize 0 2] \
  [bus m_axi_arburst 0 1] m_axi_arlock [bus m_axi_arcache 0 3] [bus m_axi_arprot 0 2] m_axi_arvalid m_axi_arready]
set read_data [concat m_axi_rvalid m_axi_rready m_axi_rlast [bus m_axi_rid 0 2] [bus m_axi_rresp 0 1] [bus m_axi_rdata 0 511]]
set write_data [concat [bus m_axi_wdata 0 511] [bus m_axi_wstrb 0 63] m_axi_wlast m_axi_wvalid m_axi_wready]
set write_address [concat m_axi_awvalid m_axi_awready [bus m_axi_awid 0 2] [bus m_axi_awaddr 0 39] [bus m_axi_awlen 0 7] \
  [bus m_axi_awsize 0 2] [bus m_axi_awburst 0 1] m_axi_awlock [bus m_axi_awcache 0 3] [bus m_axi_awprot 0 2]]
set write_response [concat m_axi_bvalid m_axi_bready [bus m_axi_bid 0 2] [bus m_axi_bresp 0 1]]

set x [expr {$die_middle - 1.0}]
foreach group [list $read_data $read_address] {
  set start [expr {$x - $pitch * [llength $group]}]
  constrain bottom $start $x $group
  set x $start
}
set axi_west $x
set x [expr {$die_middle + 1.0}]
foreach group [list $write_data $write_address $write_response] {
  set end [expr {$x + $pitch * [llength $group]}]
  constrain bottom $x $end $group
  set x $end
}
set axi_east $x

# Lane chains on the south edge right under each lane's scan pins, so that a chain's ends are
# one short hop from its ports. Where the AXI pins hold that stretch (lanes 1 and 2), they
# move just outside it on their lane's side.
for {set lane 0} {$lane < 4} {incr lane} {
  set first [expr {16 * $lane}]
  set last [expr {$first + 15}]
  set x {}
  foreach name {scan_in scan_out} {
    lassign [lane_pin_span u_lane$lane "$name\\\[*"] low high
    set width [expr {$high - $low + 2.0}]
    set from [expr {$low - 1.0}]
    if {$from + $width > $axi_west && $from < $axi_east} {
      if {$lane < 2} {
        set from [expr {$axi_west - 1.0 - $width}]
      } else {
        set from [expr {$axi_east + 1.0}]
      }
    }
    if {[llength $x] && $from < [lindex $x 1] + 1.0 && $from + $width > [lindex $x 0] - 1.0} {
      set from [expr {$lane < 2 ? [lindex $x 0] - 1.0 - $width : [lindex $x 1] + 1.0}]
    }
    constrain bottom $from [expr {$from + $width}] [bus $name $first $last]
    set x [list $from [expr {$from + $width}]]
  }
}

# AHB-Lite, interrupt, resets and test controls on the west edge beside the register block,
# all within the spine's height so that nothing runs beside lane 0
set lane_bottom [expr {[[[$block findInst u_lane0] getBBox] yMin] / double($dbu)}]
set ahb_inputs [concat ahb_hsel ahb_hwrite ahb_hready [bus ahb_htrans 0 1] [bus ahb_hsize 0 2] [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31]]
set ahb_outputs [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31]]
place_pin -pin_name ahb_hclk -layer M4 -location [list 0 [on_track [expr {0.5 * $lane_bottom}] M4 y]] -pin_size {0.4 0.024}
constrain left 4.0 [expr {0.5 * $lane_bottom - 1.0}] [concat $ahb_inputs ahb_hresetn]
constrain left [expr {0.5 * $lane_bottom + 1.0}] [expr {0.75 * $lane_bottom}] [concat $ahb_outputs irq]

# Core reset and test controls above them, with the top's own chains, which start and end at
# the west end
constrain left [expr {0.75 * $lane_bottom}] [expr {$lane_bottom - 4.0}] \
  [concat rst_n test_mode scan_en [bus scan_in 64 83] [bus scan_out 64 83]]
