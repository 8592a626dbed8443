# ============================================================================
# cts_top.tcl : timing repair of the top after its clock tree
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/stage_report.tcl
source $::env(DESIGN_DIR)/../scripts/report_top.tcl

# ---------------------------------------------------------------- constraints
# The port delays count from the mean clock arrival at the port flops,
# which exists only now that the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# ---------------------------------------------------------------- partition clock pins
# The tree balances the top's registers against the latest register of each
# partition, its view's max_clock_tree_path, so they came out some 35 ps
# after the partitions' mean at SS, and flat timing missed hold on the fill
# inputs. Each partition's clock pin gets buffers, about 30 ps each, until
# its arrival plus the midpoint of its view's insertion delay is within half
# a buffer of the top's register mean at SS.
proc view_insertion {master slew} {
  set path {}
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[regexp "/${master}_(SS|slow)\\.lib\$" $lib]} {
      set path $lib
    }
  }
  if {$path eq ""} {
    error "partition clock: no slow view of $master"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
      error "partition clock: no ${kind}_clock_tree_path in $path"
    }
    set from [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"\)} [string range $text $from end] -> index
    set column 0
    foreach value [split $index ,] {
      if {$value <= $slew} {
        set column [lsearch -exact [split $index ,] $value]
      }
    }
    set total [expr {$total + [lindex [split $values ,] $column]}]
  }
  return [expr {$total / 2}]
}

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "partition clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

estimate_parasitics -placement

# A speed grade may move branches of the tree first (CTS_SKEW_TCL).
if {[info exists ::env(CTS_SKEW_TCL)]} {
  source $::env(CTS_SKEW_TCL)
  estimate_parasitics -placement
}

set sinks [dict get [::clock_arrival::sinks clk] slow]
set top_mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
foreach inst [get_cells *] {
  if {![get_property $inst is_macro]} {
    continue
  }
  set master [get_property $inst ref_name]
  set pin [get_pins [get_full_name $inst]/clk]
  set slew [get_property $pin slew_max]
  set insertion [view_insertion $master $slew]
  set start [pin_arrival $pin slow]
  set added 0
  while {1} {
    set arrival [pin_arrival $pin slow]
    set gap [expr {$top_mean - $arrival - $insertion}]
    if {$gap < 16.0 || $added == 4} {
      break
    }
    set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $inst] _]
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
    incr added
    estimate_parasitics -placement
  }
  utl::info FLW 941 [format "Partition clock %s: %d buffers, pin %.1f to %.1f ps, insertion %.1f ps, top registers %.1f ps, gap %.1f ps at SS." \
    [get_full_name $inst] $added $start $arrival $insertion $top_mean $gap]
}
detailed_placement

# ---------------------------------------------------------------- port buffers
# Every input that switches needs a buffer of its own before the logic. The
# repairs take out a buffer that gains no time, which left rst_reg_n bare
# on its single synchronizer flop, so an input left bare gets a buffer here,
# kept by dont_touch.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[^A-Za-z0-9_]} [$term getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    utl::info FLW 940 "Input [$term getName] had no buffer of its own and got [get_full_name $buffer]."
  }
}
detailed_placement

# ---------------------------------------------------------------- repair
# Setup at the slow corner and hold at both, with the level's hold margin,
# since sign-off times each corner alone.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_report 4_cts "Timing after the clock tree and its repair"
append_top_report 4_cts
