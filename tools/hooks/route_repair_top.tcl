# ============================================================================
# route_repair_top.tcl : laypnr repair of the routed top, with margin
# ============================================================================

# The top's repair aims above zero setup slack. The repair's own extraction
# read the L2 fill inputs up to 13.6 ps faster than the final extraction of
# the same layout, so a repair to zero left them failing after it.
set_propagated_clock [all_clocks]
repair_routed_timing \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -verbose 0]
