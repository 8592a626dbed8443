# ============================================================================
# report_top.tcl : partition clock pins and S5 paths of the top
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/path_util.tcl

# Appends to a stage's summary the clock arrival at each partition's clock
# pin beside that at the top's own flops, and the S5 paths. A partition's
# own tree adds the insertion that its Liberty states.
proc append_top_report {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt a]

  puts $report ""
  puts $report "Clock arrival of clk at the slow corner, early and late, in ps"
  set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  puts $report [format "  %-24s %8.1f %8.1f" "[llength $arrivals] top flops" \
    [lindex $arrivals 0] [lindex $arrivals end]]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
    set pin [get_pins $name/clk]
    puts $report [format "  %-24s %8.1f %8.1f" $name/clk \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  with_output_to_variable latency {report_clock_latency -clock clk -include_internal_latency -digits 1}
  puts $report $latency

  # S5: walker lanes through the request crossbar to the bank lookup inputs
  set paths [find_timing_paths -path_delay max -scenes slow \
    -through [get_pins {u_walker/lane_*}] -to [get_pins {u_bank*/lookup_*}] \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  report_path_table $report "S5 from the walker lanes to the bank lookup inputs" $paths
  close $report
}
