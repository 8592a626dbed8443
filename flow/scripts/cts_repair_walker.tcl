# ============================================================================
# cts_repair_walker.tcl : walker root level, then the common repair
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/cts_root_level.tcl
source $::env(DESIGN_DIR)/../scripts/cts_repair.tcl
