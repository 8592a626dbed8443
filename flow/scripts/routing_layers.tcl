# ============================================================================
# routing_layers.tcl : signal and clock layers, global route headroom
# ============================================================================

# Partitions route on M2 to M6 above their M1 cell pins, and the top on M2
# to M7. M8 and M9 carry the supply alone. Clocks keep off M2 and M3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
