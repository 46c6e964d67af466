# Lane power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows, and M5 straps, which are the lane's
# supply pins and which the top reaches from M6. Each rail meets a strap
# through a stack of vias with a small pad on M3 and M4. There are no M3
# straps: under the M5 straps, their vias up would join them over the
# whole height and draw upright M4 far taller than the layer allows.
# The straps stand 2.7 um apart, which keeps the static drop near a third
# of the lane's 0.6% (at 5.4 um it came to 0.56%, most of it in the rails
# and in the memories' supply).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch 2.7 -offset 1.17
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grid
# The memories bring their supply on M4 bars across their width. The core's
# M5 straps pass over them, and this grid drops vias onto the bars.
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M5}
