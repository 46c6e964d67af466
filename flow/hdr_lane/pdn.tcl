# Lane power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows. M3 straps lie under the M5 straps at
# the same pitch, so each crossing of a rail has a short way up, and the
# M5 straps are the lane's supply pins, which the top reaches from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.27 -pitch 5.4 -offset 1.185
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch 5.4 -offset 1.17
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M5}

# Macro grid
# The memories bring their supply on M4 bars across their width. The core's
# M5 straps pass over them, and this grid drops vias onto the bars.
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M5}
