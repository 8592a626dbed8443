# ============================================================================
# route_check.tcl : detailed routing only for a nearly met layout
# ============================================================================

# Detailed routing takes most of the run, and the repair after it closes a
# few ps at most. A layout whose global-route slack is further off goes
# back to an earlier stage instead.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set worst [worst_slack -max -corner slow]
set floor $::env(ROUTE_SETUP_FLOOR)
if {$worst < $floor} {
  error "route_check: setup slack [format %.1f $worst] ps at global route is below the floor of $floor ps"
}
utl::info FLW 920 "Setup slack [format %.1f $worst] ps at global route, floor $floor ps: detailed routing goes ahead."
