# Global routing resources of hdr_top

# Keep the platform's reserve of a quarter on M2 to M5, where the cells' pins and the short
# wires crowd. M6 and M7 carry the buses that cross the middle of the spine and are little used
# elsewhere, so they keep a reserve of 15%: with a quarter, the crossing buses overflowed M2, M4
# and M6 by one or two tracks in some 60 gcells of the middle after the repairs.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
