# ============================================================================
# handoff_spef.tcl : one corner's SPEF of a routed level
# ============================================================================
# Environment: SPEF_DB (final .odb), SPEF_LIBS (that corner's Liberty),
# SPEF_LAYER_RC (the level's layer values), SPEF_RULES, SPEF_MODEL (model
# index in the rules), SPEF_CORNER, SPEF_OUT

foreach name {SPEF_DB SPEF_LIBS SPEF_LAYER_RC SPEF_RULES SPEF_MODEL SPEF_CORNER SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_spef: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SPEF_DB) $::env(SPEF_LIBS) $::env(SPEF_LAYER_RC) $::env(SPEF_RULES)] {
  if {![file exists $file]} {
    puts stderr "handoff_spef: no file $file"
    exit 1
  }
}

# ---------------------------------------------------------------- design
# Libraries, database and layer values are read in the order of the flow's
# final stage. Layer values read without the libraries split the bank's wires
# into 314,300 pieces against that stage's 241,015.
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEF_DB)
source $::env(SPEF_LAYER_RC)

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index $::env(SPEF_MODEL) $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(SPEF_RULES)
file mkdir [file dirname $::env(SPEF_OUT)]
write_spef $::env(SPEF_OUT)
