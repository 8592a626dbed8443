# ============================================================================
# eco_bank_util.tcl : queries and file readers of the bank ECO
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/scan_common.tcl

# ---------------------------------------------------------------- names
# The database keeps the brackets of register names escaped, and the bus
# bits of ports plain, so both spellings are tried.
proc escape_brackets {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [escape_brackets $name]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco_bank: no cell $name in the base"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [escape_brackets $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco_bank: no net $name in the base"
}

# ---------------------------------------------------------------- connectivity
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  lsort -unique $nets
}

proc net_loads_outside {net insts} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $insts} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Whether a net is the reset net or follows it through buffers and
# inverters alone.
proc drives_from_reset {net reset} {
  while {$net ne "NULL"} {
    if {$net eq $reset} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The one input net that every given gate shares, else NULL.
proc shared_input {gates} {
  set shared [input_nets [lindex $gates 0]]
  foreach gate [lrange $gates 1 end] {
    set nets [input_nets $gate]
    set shared [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]
  }
  expr {[llength $shared] == 1 ? [lindex $shared 0] : "NULL"}
}

# Whether a net's fan-in within the given number of gates holds another net.
proc cone_holds {net wanted levels} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $levels == 0} {
    return 0
  }
  foreach input [input_nets $driver] {
    if {$input eq $wanted || [cone_holds $input $wanted [expr {$levels - 1}]]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- S8 allocation
# Each entry's alloc term is the input of the first state bit's D gate that
# is neither the reset, nor the settled state, nor the clear and free
# select, which synthesis builds with the clear one or two gates up. The one net that the two-input alloc gates share is the
# allocation of S8. The search holds only on the synthesized netlist, before
# repair merges or buffers those gates.
proc find_allocation {reset} {
  set alloc_drivers {}
  for {set entry 0} {$entry < 4} {incr entry} {
    set settled [find_net "u_fill_buffer.gen_entry\[$entry\].state_settled\[0\]"]
    set clear [find_net "u_fill_buffer.gen_entry\[$entry\].clear_here"]
    set flop [find_inst "u_fill_buffer.entry_state\[$entry\]\[0\]\$_DFF_P_"]
    set gate [net_driver [[$flop findITerm D] getNet]]
    set candidates {}
    foreach net [input_nets $gate] {
      if {$net eq $settled || [drives_from_reset $net $reset] || [cone_holds $net $clear 2]} {
        continue
      }
      lappend candidates $net
    }
    if {[llength $candidates] != 1} {
      error "eco_bank: entry $entry has [llength $candidates] candidates for its alloc term"
    }
    set driver [net_driver [lindex $candidates 0]]
    if {[llength [input_nets $driver]] > 1} {
      lappend alloc_drivers $driver
    }
  }
  set allocate [shared_input $alloc_drivers]
  if {$allocate eq "NULL" || [llength $alloc_drivers] < 2} {
    error "eco_bank: no allocation net shared by the alloc gates"
  }
  return $allocate
}

# ---------------------------------------------------------------- patch netlist
# Cells of a flat structural netlist, as {master name {pin net ...}}, with
# the escapes of Verilog names taken off.
proc read_patch_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set cells {}
  set pattern {\n\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);}
  foreach {all master name body} [regexp -all -inline $pattern $text] {
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  if {![llength $cells]} {
    error "eco_bank: no cells in $path"
  }
  return $cells
}

# ---------------------------------------------------------------- geometry
proc window_around {point size_um} {
  lassign $point x y
  set half [ord::microns_to_dbu [expr {$size_um / 2.0}]]
  list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

proc boxes_overlap {box window} {
  lassign $window x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc center_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
  }
  list $x $y
}

proc distance_to {inst point} {
  lassign $point x y
  set box [$inst getBBox]
  expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}
}

# ---------------------------------------------------------------- clock leaves
# Leaf nets of the tree below a clock gate: nets of the tree whose loads
# are all clock pins of registers and gates.
proc tree_leaves {gate} {
  set nets [list [[output_iterm $gate] getNet]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks && [string match clknet_leaf_* [$net getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc nearest_clock_leaf {flops gate} {
  set leaves [tree_leaves $gate]
  if {![llength $leaves]} {
    error "eco_bank: no leaf below [$gate getName]"
  }
  set room [tcl::mathfunc::max {*}[lmap net $leaves {leaf_loads $net}]]
  set center [center_of $flops]
  set best "NULL"
  foreach net $leaves {
    if {[leaf_loads $net] + [llength $flops] > $room} {
      continue
    }
    set distance [distance_to [net_driver $net] $center]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco_bank: no leaf below [$gate getName] has room for [llength $flops] more sinks"
  }
  return $best
}

# ---------------------------------------------------------------- scan chains
# The chains file of the scan stitch: a title line, then each chain's line
# and its flops from scan_in to scan_out.
proc read_chain_file {path} {
  set channel [open $path]
  set chains [dict create]
  set chain ""
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} {
      continue
    }
    if {[lindex $words 0] eq "chain"} {
      set chain [lindex $words 1]
      dict set chains $chain {}
    } elseif {$chain eq ""} {
      error "eco_bank: $path lists a flop before any chain"
    } else {
      dict lappend chains $chain [lindex $words 0]
    }
  }
  close $channel
  return $chains
}

proc write_chain_file {path chains} {
  set channel [open $path w]
  puts $channel "# chain scan_in flops scan_out, then the flops in shift order"
  dict for {chain flops} $chains {
    puts $channel "chain $chain scan_in\[$chain\] [llength $flops] scan_out\[$chain\]"
    foreach name $flops {
      puts $channel "  $name"
    }
  }
  close $channel
}

# The chain and position of the chained flop on a clock net that is
# nearest to the given flops.
proc nearest_chain_flop {chains flops clock} {
  set center [center_of $flops]
  set best {}
  dict for {chain names} $chains {
    set position 0
    foreach name $names {
      set inst [find_inst $name]
      if {[[$inst findITerm CLK] getNet] eq $clock} {
        set distance [distance_to $inst $center]
        if {![llength $best] || $distance < [lindex $best 2]} {
          set best [list $chain $position $distance]
        }
      }
      incr position
    }
  }
  if {![llength $best]} {
    error "eco_bank: no chained flop on [$clock getName]"
  }
  lrange $best 0 1
}

# The pin on a source net that leads to a load pin through buffers alone,
# else NULL.
proc first_load_towards {load source} {
  set pin $load
  while {[$pin getNet] ne $source} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni [buffer_masters]} {
      return "NULL"
    }
    set pin [$driver findITerm A]
  }
  return $pin
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

# ---------------------------------------------------------------- timing
# Extraction of the routed wires, read for each corner. The constraints
# are read again after it, since their port delays count from the mean
# clock arrival at the flops, which the wires move.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

proc report_eco_slack {title} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "setup %s %.1f ps" $corner [worst_slack -max -corner $corner]]
  }
  foreach corner {slow fast} {
    lappend figures [format "hold %s %.1f ps" $corner [worst_slack -min -corner $corner]]
  }
  utl::info FLW 936 "ECO $title: [join $figures {, }]."
}
