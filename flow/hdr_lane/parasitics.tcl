# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed
# The platform's clock value (51 ohm/um) is an average over the stack and
# overstates the tree's delay.
set_wire_rc -clock -layer M5
