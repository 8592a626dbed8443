# ============================================================================
# stage_report.tcl : timing, clock and area summary of a stage
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/path_util.tcl

# Standard cell count and area without fill and taps, the utilization with
# the macros, as sign-off counts them, and the SLVT share of the cells.
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $size}]
      }
    } elseif {[$master getType] eq "CORE"} {
      incr cells
      set area [expr {$area + $size}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  list $cells $area [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt / max(1, $cells)}]
}

# Mean, earliest and latest clock arrival at the flops of clk, in ps, from
# the same query that the port budgets use.
proc clock_figures {corner} {
  set pins [dict get [::clock_arrival::sinks clk] $corner]
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The summary of one stage, with any further lines that the stage gives
# (overflow, router markers), and the worst setup and hold endpoints.
proc write_stage_report {stage title {extra {}}} {
  set design [[ord::get_db_block] getName]
  set report_file $::env(REPORTS_DIR)/${stage}_summary.rpt
  set report [open $report_file w]
  puts $report "$title: $design, with OCV derates and uncertainty"
  puts $report ""

  # ---------------------------------------------------------------- slack
  foreach corner {slow fast} {
    puts $report [format "%-34s %10.1f ps" "worst setup slack $corner" [worst_slack -max -corner $corner]]
    puts $report [format "%-34s %10.1f ps" "total negative slack $corner" [total_negative_slack -max -corner $corner]]
  }
  foreach corner {slow fast} {
    puts $report [format "%-34s %10.1f ps" "worst hold slack $corner" [worst_slack -min -corner $corner]]
    puts $report [format "%-34s %10.1f ps" "total hold violation $corner" [total_negative_slack -min -corner $corner]]
  }

  # ---------------------------------------------------------------- clock
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner {slow fast} {
      lassign [clock_figures $corner] mean early late
      puts $report [format "%-34s %10.1f ps" "mean clock arrival $corner" $mean]
      puts $report [format "%-34s %10.1f ps" "clock arrival spread $corner" [expr {$late - $early}]]
    }
  }

  # ---------------------------------------------------------------- area
  lassign [cell_figures] cells area utilization slvt
  puts $report [format "%-34s %10d" "standard cells" $cells]
  puts $report [format "%-34s %10.1f %%" "SLVT share" $slvt]
  puts $report [format "%-34s %10.1f um2" "cell area" $area]
  puts $report [format "%-34s %10.1f %%" "utilization" $utilization]
  foreach {label value} $extra {
    puts $report [format "%-34s %10s" $label $value]
  }

  # ---------------------------------------------------------------- paths
  set paths [find_timing_paths -path_delay max -scenes slow \
    -group_path_count 15 -endpoint_path_count 1 -sort_by_slack]
  report_path_table $report "Worst setup endpoints at the slow corner" $paths
  set paths [find_timing_paths -path_delay min -scenes fast \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  report_path_table $report "Worst hold endpoints at the fast corner" $paths
  close $report

  set channel [open $report_file]
  puts [read $channel]
  close $channel
}
