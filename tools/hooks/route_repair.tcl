# ============================================================================
# route_repair.tcl : laypnr repair on the routed layout
# ============================================================================

# repair_routed_timing extracts with the platform's rules, repairs setup,
# hold and the electrical limits, routes the changed nets again and keeps a
# round only where it gains. Hold keeps the level's margin, since sign-off
# times each corner alone on its own extraction.
# A level may also ask for setup slack in hand (ROUTE_SETUP_MARGIN).
set_propagated_clock [all_clocks]
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -verbose 0]
