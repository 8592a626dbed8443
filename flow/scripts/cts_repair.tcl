# ============================================================================
# cts_repair.tcl : SRAM clocks on the tree, repair against the built tree
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/scan_common.tcl
source $::env(DESIGN_DIR)/../scripts/stage_report.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM clock pin gets a copy of the leaf buffer of the register tree
# that lies nearest to it, driven from the same net. The SRAM is then
# clocked with the flops around it, and polarity is kept even where the
# tree uses inverters. Only buffers and inverters are followed, never a
# gate, since a gated branch would stop the SRAM's clock.
proc tree_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $name]} {
        if {[lsearch -exact $leaves $net] < 0} {
          lappend leaves $net
        }
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set sram [$block findInst $inst_name]
  set clock_iterm [$sram findITerm $pin_name]
  lassign [$clock_iterm getAvgXY] placed pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no leaf buffer of the register tree found for $inst_name"
  }

  set input_net ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm $input_pin] connect $input_net
  [$buffer findITerm $output_pin] connect $net
  $clock_iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 "$inst_name/$pin_name: [[$best getMaster] getName] beside leaf [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um away."
}
global_connect
detailed_placement

# ---------------------------------------------------------------- constraints
# Port budgets count from the mean clock arrival at the flops, which exists
# only now. The SDC is read again with the tree built, so that every port
# delay takes a reference pin.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- clock gates
# An inferred gate's clock arrives some 90 ps ahead of its flops, so its
# enable loses that much of the budget that counts from their mean arrival,
# and the RVT gate wants 70 ps of setup at SS. The repair leaves clock gates
# alone, so each gate whose enable misses or comes within the margin takes
# the SLVT cell of its size, which needs 20 ps less setup and is faster.
set margin $::env(GATE_SLACK_MARGIN)
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*_R"] -filter "direction == input"]
set swapped 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -to $enables \
                    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set inst [$block findInst [get_full_name [[get_property $path_end endpoint] instance]]]
  set master [[$inst getMaster] getName]
  if {[string match *_R $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    incr swapped
  }
}
estimate_parasitics -placement
utl::info FLW 913 "$swapped clock gates within $margin ps of setup at the enable moved to SLVT."

# ---------------------------------------------------------------- repair
# Setup at the slow corner and hold at both corners, with the hold margin of
# the level's settings, since sign-off times each corner alone.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_report 4_cts "Timing after the clock tree and its repair"
