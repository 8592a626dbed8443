# ============================================================================
# idle_power.tcl : power of one window of the workload dump
# ============================================================================
# Environment: POWER_TOP (design), POWER_LIBS, POWER_NETLISTS, POWER_SPEFS
# (pairs of instance path and file, "-" for the top's own), POWER_SDC,
# POWER_VCD, POWER_SCOPE (path of the design in the dump), POWER_WINDOW
# (name, first and last dump step)

foreach name {POWER_TOP POWER_LIBS POWER_NETLISTS POWER_SPEFS POWER_SDC POWER_VCD POWER_SCOPE POWER_WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: cannot run, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) $::env(POWER_VCD)] {
  if {![file exists $path]} {
    puts "power: cannot run, no file $path"
    exit 1
  }
}
foreach {instance path} $::env(POWER_SPEFS) {
  if {![file exists $path]} {
    puts "power: cannot run, no parasitics $path"
    exit 1
  }
}
lassign $::env(POWER_WINDOW) window first last
if {![string is integer -strict $first] || ![string is integer -strict $last] || $last <= $first} {
  puts "power: cannot run, window '$::env(POWER_WINDOW)' is not a name with a first and last step"
  exit 1
}

# ---------------------------------------------------------------- design
foreach path $::env(POWER_LIBS) {
  read_liberty $path
}
foreach path $::env(POWER_NETLISTS) {
  read_verilog $path
}
link_design $::env(POWER_TOP)

# ---------------------------------------------------------------- parasitics
foreach {instance path} $::env(POWER_SPEFS) {
  if {$instance eq "-"} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}
report_parasitic_annotation

# ---------------------------------------------------------------- constraints
# The port budgets of the SDC are taken against the routed tree's mean
# arrival, which the sourced procedure measures only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- activity
# The dump holds the nets of each level only, so -nets gives every net's
# value to its pins. Pins left without a value of their own would fall back
# to the default activity, so their count goes into the log.
puts "power: window $window $first $last"
read_vcd -scope $::env(POWER_SCOPE) -begin_time $first -end_time $last -nets $::env(POWER_VCD)
sta::with_output_to_variable annotation {report_activity_annotation}
puts $annotation

set pins 0
set dumped 0
foreach line [split $annotation "\n"] {
  if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
    incr pins [lindex $line 1]
    if {[lindex $line 0] eq "vcd"} {
      incr dumped [lindex $line 1]
    }
  }
}
puts "power: annotated $dumped of $pins pins"

# ---------------------------------------------------------------- power
set scene [sta::cmd_scene]
report_power -digits 4
puts "power: design [lrange [sta::design_power $scene] 0 3]"

# sums per level and kind
set partitions {u_walker u_bank0 u_bank1 u_bank2 u_bank3}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  set level [lindex [split [get_full_name $instance] /] 0]
  if {$level ni $partitions} {
    set level top
  }
  set kind [expr {[string match fakeram* [get_property $instance ref_name]] ? "sram" : "cells"}]
  incr count($level,$kind)
  foreach part {internal switching leakage total} value [sta::instance_power $instance $scene] {
    if {![info exists sum($level,$kind,$part)]} {
      set sum($level,$kind,$part) 0.0
    }
    set sum($level,$kind,$part) [expr {$sum($level,$kind,$part) + $value}]
  }
}
$iterator finish

foreach level [concat top $partitions] {
  foreach kind {cells sram} {
    if {[info exists count($level,$kind)]} {
      puts [format "power: level %-8s %-5s %6d %.6e %.6e %.6e %.6e" $level $kind $count($level,$kind) \
              $sum($level,$kind,internal) $sum($level,$kind,switching) $sum($level,$kind,leakage) \
              $sum($level,$kind,total)]
    }
  }
}
