# ============================================================================
# flat_timing.tcl : timing of a level with its partitions in place
# ============================================================================
# Environment: FLAT_TOP (design), FLAT_LIBS, FLAT_NETLISTS, FLAT_SPEFS (pairs
# of instance path and file, "-" for the top's own), FLAT_SDC

foreach name {FLAT_TOP FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: cannot run, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "flat: cannot run, no file $path"
    exit 1
  }
}
foreach {instance path} $::env(FLAT_SPEFS) {
  if {![file exists $path]} {
    puts "flat: cannot run, no parasitics $path"
    exit 1
  }
}

# ---------------------------------------------------------------- design
foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
link_design $::env(FLAT_TOP)

# ---------------------------------------------------------------- parasitics
foreach {instance path} $::env(FLAT_SPEFS) {
  if {$instance eq "-"} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# ---------------------------------------------------------------- constraints
# The port budgets of the SDC are taken against the routed tree's mean
# arrival, which the sourced procedure measures only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- slack
puts "flat: setup [format %.1f [sta::worst_slack -max]]"
puts "flat: hold [format %.1f [sta::worst_slack -min]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
