# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/scan_common.tcl
source $::env(DESIGN_DIR)/../scripts/spare_cells.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- order
# Chains are laid out as fans around the point between their scan pins. The
# flops are sorted by angle seen from there and split into the chains, and
# each chain runs out and back through narrow sectors of its own, so that it
# starts and ends next to its pins and every link is short.
proc pin_center {names} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $names]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $names]}]
  }
  list $x $y
}

proc fan_chains {insts center count} {
  lassign $center center_x center_y

  # Angles count from the direction of the flops' mean position, so that
  # the fan never wraps round at the back of the pins.
  set mean_x 0.0
  set mean_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set mean_x [expr {$mean_x + double($x) / [llength $insts]}]
    set mean_y [expr {$mean_y + double($y) / [llength $insts]}]
  }
  set base [expr {atan2($mean_y - $center_y, $mean_x - $center_x)}]
  set pi [expr {acos(-1)}]

  set polar {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $center_x}]
    set dy [expr {$y - $center_y}]
    set angle [expr {atan2($dy, $dx) - $base}]
    set angle [expr {$angle > $pi ? $angle - 2 * $pi : ($angle <= -$pi ? $angle + 2 * $pi : $angle)}]
    lappend polar [list $angle [expr {hypot($dx, $dy)}] $inst]
  }
  set polar [lsort -real -index 0 $polar]
  set per_chain [expr {int(ceil(double([llength $polar]) / $count))}]
  set per_sector 40
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $polar [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set sectors [expr {2 * int(ceil(double([llength $members]) / (2 * $per_sector)))}]
    set size [expr {int(ceil(double([llength $members]) / max(1, $sectors)))}]
    set order {}
    for {set sector 0} {$sector < $sectors} {incr sector} {
      set slice [lrange $members [expr {$sector * $size}] [expr {($sector + 1) * $size - 1}]]
      set slice [lsort -real -index 1 [expr {$sector % 2 ? "-decreasing" : "-increasing"}] $slice]
      lappend order {*}[lmap item $slice {lindex $item 2}]
    }
    lappend chains $order
  }
  return $chains
}

proc scan_pins {indexes} {
  concat {*}[lmap index $indexes {list "scan_in\[$index\]" "scan_out\[$index\]"}]
}

# ---------------------------------------------------------------- chains
# Partitions have two chains on clk. The top has two on its core logic and
# one on its register port logic, so no chain mixes clocks.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[$block getName] eq "dcw_top"} {
  set register_side [lmap pin [all_registers -clock clk_reg -clock_pins] {
    get_full_name [$pin instance]
  }]
  set core {}
  set register {}
  foreach inst $scan_flops {
    if {[string map {\\ {}} [$inst getName]] in $register_side || $inst in $::spare_register_flops} {
      lappend register $inst
    } else {
      lappend core $inst
    }
  }
  lassign [fan_chains $core [pin_center [scan_pins {10 11}]] 2] chain_10 chain_11
  lassign [fan_chains $register [pin_center [scan_pins 12]] 1] chain_12
  set chains [list 10 $chain_10 11 $chain_11 12 $chain_12]
} else {
  lassign [fan_chains $scan_flops [pin_center [scan_pins {0 1}]] 2] chain_0 chain_1
  set chains [list 0 $chain_0 1 $chain_1]
}

# ---------------------------------------------------------------- stitch
# The chains file lists each chain from scan_in to scan_out. Every stage is
# an SDFH, whose QN gives the inverse of SI, so a chain of N flops inverts
# the data N times.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in flops scan_out, then the flops in shift order"
foreach {index flops} $chains {
  if {![llength $flops]} {
    error "scan_stitch: chain $index has no flops"
  }

  # scan_in, through a port buffer
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $port_net
  }
  set in_net [behind_input_buffer $port_net]
  if {$in_net eq $port_net} {
    set buffer [add_port_buffer $in_term scan_in_buffer_$index]
    set in_net [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $in_net
  }

  # link each flop to the one before it
  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out, in place of the constant that the RTL gives it
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  set tie [tie_driver $out_net]
  if {$tie eq "NULL"} {
    error "scan_stitch: scan_out\[$index\] is not tied off, so it cannot take a chain"
  }
  set driver [net_driver $out_net]
  if {$driver eq $tie} {
    [output_iterm $tie] disconnect
    remove_if_unloaded $tie
    set buffer [add_port_buffer $out_term scan_out_buffer_$index]
    [$buffer findITerm Y] connect $out_net
  } else {
    set buffer $driver
    set constant [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    remove_if_unloaded [net_driver $constant]
  }
  [$buffer findITerm A] connect $previous

  puts $report "chain $index scan_in\[$index\] [llength $flops] scan_out\[$index\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 902 "Scan chain $index: [llength $flops] flops."
}
close $report

# The port buffers made here join the supply nets like every other cell.
global_connect

# Spare gates are kept from repair once they are connected. The spare flops
# stay open to the clock tree and hold repair, which rewire their pins.
foreach inst $::spare_gates {
  $inst setDoNotTouch 1
}
