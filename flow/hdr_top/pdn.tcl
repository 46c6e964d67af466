# Power grid of hdr_top

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine: M1 and M2 rails, M5 straps as in the kit's grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Straps over the whole die on M6 and M7, which also feed the lanes from above
# The lanes' signal pins stand in a row on M5 along their south edge, and the router reaches them
# from M6. The M6 straps are set off so that the row lies midway between two of them: a strap over
# the row shorted the wires that drop onto the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set lane_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdr_lane"} {
    set lane_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set strap_offset [expr {fmod($lane_bottom + 0.042 - 1.35 - $core_bottom + 27.0, 2.7)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Add a VDD strap on M6 over the first rows of the core. The first VDD strap of the pattern lies
# 4.5 um into the core, and the rows below it drew their current up the thin M5 straps from one
# side, which gave the largest VDD drop of the top under the AXI port's buffers.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.396 -number_of_straps 1 -nets VDD

# Mesh on M8 and M9, each rail every 8 um, so that a bump's pad spans two straps of its rail
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

# Vias. Cuts between M6 and M9 are spread beyond pdngen's arrays, which break the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M6 straps drop onto the lanes' M5 supply pins
define_pdn_grid -name lane -voltage_domains CORE -macro -cells hdr_lane
add_pdn_connect -grid lane -layers {M5 M6}

# Memories: the core's M5 straps pass over their M4 supply bars, and this grid drops vias onto them
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
