# ============================================================================
# grt_report.tcl : timing and area after global route and its repair
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/stage_report.tcl

# The repair at global route moved the tree's leaves a little, so the port
# delays are read again against the mean arrival as it now stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -global_routing

write_stage_report 5_1_grt "Timing at global route"
