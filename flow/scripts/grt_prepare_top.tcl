# ============================================================================
# grt_prepare_top.tcl : global route reserve of the top
# ============================================================================

# The partitions keep a quarter of every layer in reserve for pin access in
# dense logic. The top's cells are sparse, but where the M5 straps of its
# own grid cross the band under the bank row, their via stacks to the rails
# take M2 and M4 tracks, and that reserve left single tracks over capacity
# on those columns. The top keeps a fifth.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
