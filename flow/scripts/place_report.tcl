# ============================================================================
# place_report.tcl : placed timing, paths and area at the slow corner
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/path_util.tcl

set block [ord::get_db_block]
set design [$block getName]
set corner slow
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $report_file w]

# ---------------------------------------------------------------- summary
estimate_parasitics -placement
set worst [worst_slack -max -corner $corner]
set total [total_negative_slack -max -corner $corner]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts [dict create cells 0 area 0.0 macros 0 macro_area 0.0 flops 0 scan_flops 0 gates 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set utilization [expr {100.0 * ([dict get $counts area] + [dict get $counts macro_area]) / $core_area}]

puts $report "Placed timing of $design at the $corner corner, with OCV derates and setup uncertainty"
puts $report ""
puts $report [format "%-28s %10.1f ps" "worst setup slack" $worst]
puts $report [format "%-28s %10.1f ps" "total negative slack" $total]
puts $report [format "%-28s %10d" "standard cells" [dict get $counts cells]]
puts $report [format "%-28s %10d" "flops" [dict get $counts flops]]
puts $report [format "%-28s %10d" "scan flops" [dict get $counts scan_flops]]
puts $report [format "%-28s %10d" "clock gates" [dict get $counts gates]]
puts $report [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $report [format "%-28s %10d" "macros" [dict get $counts macros]]
puts $report [format "%-28s %10.1f um2" "cell area" [dict get $counts area]]
puts $report [format "%-28s %10.1f um2" "macro area" [dict get $counts macro_area]]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.1f %%" "utilization" $utilization]

# ---------------------------------------------------------------- worst paths
set paths [find_timing_paths -path_delay max -scenes $corner \
  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
report_path_table $report "Worst endpoints" $paths

# ---------------------------------------------------------------- stage paths
# S8 in the bank: from the registered tag reads, through compare and match,
# to the fill buffer, and the part of it that passes the port arbiter.
# S5 at the top: walker lanes through the request crossbar to the banks.
if {$design eq "dcw_bank"} {
  set tag_registers [registers_behind_master fakeram_32x46]
  set paths [find_timing_paths -path_delay max -scenes $corner -from $tag_registers \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  report_path_table $report "S8 from the [llength $tag_registers] registered tag read bits" $paths

  set arbiter_outputs [get_pins -of_objects [get_cells {u_port_arb.*}] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -scenes $corner -through $arbiter_outputs \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  report_path_table $report "Paths through the port arbiter" $paths
}
if {$design eq "dcw_top"} {
  set paths [find_timing_paths -path_delay max -scenes $corner \
    -through [get_pins {u_walker/lane_*}] -to [get_pins {u_bank*/lookup_*}] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  report_path_table $report "S5 from the walker lanes to the bank lookup inputs" $paths
}
close $report

# ---------------------------------------------------------------- views
# The placed layout as DEF, for pictures and for the early sign-off run.
write_def $::env(RESULTS_DIR)/3_place.def
puts [read [open $report_file]]
