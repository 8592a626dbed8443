# ============================================================================
# handoff_sdc.tcl : plain constraints of a routed level at one corner
# ============================================================================
# Environment: SDC_DB (final .odb), SDC_LIBS (that corner's Liberty),
# SDC_SPEF (that corner's hand-off extraction), SDC_CONSTRAINTS (the
# project's constraints of one mode), SDC_OUT

foreach name {SDC_DB SDC_LIBS SDC_SPEF SDC_CONSTRAINTS SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_sdc: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SDC_DB) $::env(SDC_LIBS) $::env(SDC_SPEF) $::env(SDC_CONSTRAINTS)] {
  if {![file exists $file]} {
    puts stderr "handoff_sdc: no file $file"
    exit 1
  }
}

# ---------------------------------------------------------------- design
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# ---------------------------------------------------------------- constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints' procedure measures only on a tree marked built. It
# picks that register at the corner loaded, and the bank's pick at SS is not
# its pick at FF, so each corner gets a file of its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_CONSTRAINTS)

# ---------------------------------------------------------------- plain SDC
file mkdir [file dirname $::env(SDC_OUT)]
write_sdc $::env(SDC_OUT)
