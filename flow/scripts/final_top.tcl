# ============================================================================
# final_top.tcl : timing of the routed top on its extraction
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/final_summary.tcl
source $::env(DESIGN_DIR)/../scripts/report_top.tcl
append_top_report 6_final
