# ============================================================================
# write_def.tcl : DEF of one saved stage, for the open tools
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
