# ============================================================================
# place_check.tcl : placement gate on constraints, macros and supplies
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/../scripts/macro_util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------- constraints
# The layout SDC is read afresh, since the flow's own copies are written
# back by the tools and keep only what matched. Every warning of the reader
# fails the gate, a name that matches nothing above all.
utl::teeStringBegin
source $::env(LAYOUT_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures "constraints: $line"
  }
}

# Every endpoint timed, every port delayed, no loop and no unclocked flop.
utl::teeStringBegin
set clean [check_setup -verbose]
set messages [utl::teeStringEnd]
if {!$clean} {
  foreach line [split $messages \n] {
    if {[string match Warning* $line]} {
      lappend failures "check_setup: $line"
    }
  }
}

# ---------------------------------------------------------------- placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Macros must lie inside the core, on the grid that keeps their pins on the
# tracks, fixed, and clear of each other.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set inst [lindex $macros $index]
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend failures "macro: $name at ($x0 $y0) to ($x1 $y1) leaves the core"
  }
  lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
  lassign [snap_to_grid $x $y] grid_x grid_y
  if {abs($grid_x - $x) > 0.0005 || abs($grid_y - $y) > 0.0005} {
    lappend failures "macro: $name at ($x $y) is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance on a supply net, and each supply net
# one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$unconnected < 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a [[$iterm getMTerm] getSigType] net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message] || !$message} {
    lappend failures "supply: net [$net getName] fails check_power_grid"
  }
}

# ---------------------------------------------------------------- verdict
set report [open $::env(REPORTS_DIR)/3_place_check.rpt w]
if {[llength $failures]} {
  puts $report "Placement gate of [$block getName]: [llength $failures] failures"
  foreach failure $failures {
    puts $report "  $failure"
  }
  close $report
  error "place_check: [llength $failures] failures, such as [lindex $failures 0]"
}
puts $report "Placement gate of [$block getName]: passed ([llength $macros] macros)"
close $report
utl::info FLW 930 "Placement gate passed."
