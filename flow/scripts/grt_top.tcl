# ============================================================================
# grt_top.tcl : timing repair of the top on its global routes
# ============================================================================

# The flow's own repair after global route is skipped at the top, because
# its design repair also buffers every net into or over a partition against
# crosstalk, which no limit asks for and which overflowed the routes. Setup
# and hold alone are repaired here.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

source $::env(DESIGN_DIR)/../scripts/grt_report.tcl
source $::env(DESIGN_DIR)/../scripts/report_top.tcl
append_top_report 5_1_grt
