# ============================================================================
# scan_common.tcl : queries shared by the scan swap and stitch
# ============================================================================

# The net of the scan_en port, or of the buffer that the flow put behind it.
proc scan_enable_net {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  return [behind_input_buffer $net]
}

# Where a port's net feeds a lone buffer, the net behind that buffer.
proc behind_input_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] in [buffer_masters]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc buffer_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# The tie cell that drives a net, directly or through buffers, else NULL.
proc tie_driver {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return $driver
    }
    if {$master ni [buffer_masters]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# The output pin of a cell with one output.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The cell that drives a net, else NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Remove a tie cell or buffer once nothing reads it, and so on up the chain
# of buffers that fed it.
proc remove_if_unloaded {inst} {
  while {$inst ne "NULL"} {
    set output [output_iterm $inst]
    set net [$output getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    set input [$inst findITerm A]
    set upstream "NULL"
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set input_net [$input getNet]
      $input disconnect
      set upstream [net_driver $input_net]
      if {$upstream eq "NULL" && ![llength [$input_net getITerms]] && ![llength [$input_net getBTerms]]} {
        odb::dbNet_destroy $input_net
      }
    }
    odb::dbInst_destroy $inst
    set inst $upstream
  }
}

# Nets that a port reaches through buffers alone.
proc buffered_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in [buffer_masters]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

# Flops that stay out of the chains: both stages of every synchronizer,
# which the wrappers name sync_stage1 and sync_stage2, and the partition's
# reset register, which takes rst_n from the port on the ungated clock.
proc scan_excluded_flops {} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|[./])sync_stage[12]} [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  if {[$block getName] eq "dcw_top"} {
    return $kept
  }
  set clock_nets [buffered_nets clk]
  foreach net [buffered_nets rst_n] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      if {[[$inst findITerm CLK] getNet] in $clock_nets} {
        lappend kept [$inst getName]
      }
    }
  }
  return $kept
}

# A port buffer of the stitch's own, placed at the core edge next to the pin,
# for a scan port that the flow's port buffering passed over as unused.
proc add_port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
