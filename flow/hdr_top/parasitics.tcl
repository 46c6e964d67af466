# Wire and via values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the mesh layers the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's average
set_wire_rc -clock -layer M5
