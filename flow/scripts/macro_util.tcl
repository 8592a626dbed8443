# ============================================================================
# macro_util.tcl : macro queries and placement on the track grid
# ============================================================================

# Instances of one master, sorted by name.
proc insts_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Whether a port is reached from an instance's outputs within depth cells.
proc drives_port {inst port depth} {
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq $port} {
            return 1
          }
        }
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![dict exists $seen $load_inst]} {
            dict set seen $load_inst 1
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  return 0
}

# Macro width and height in um, as placed in the given orientation.
proc macro_size {inst orient} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Place a macro with its lower left corner near x y (um), on the site grid
# in x and on a grid in y that keeps both the rows and the M4 pins of the
# SRAMs on their tracks.
proc snap_to_grid {x y} {
  set site_x 0.054
  set grid_y 2.16
  list [expr {round($x / $site_x) * $site_x}] [expr {round($y / $grid_y) * $grid_y}]
}

proc place_on_grid {inst x y orient} {
  lassign [snap_to_grid $x $y] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  return [list $x $y]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
  }
}

# The top's arrangement, from the partitions' sizes: u_bank0 to u_bank3 in
# a row from west to east along the north edge, with channels of at most
# 12 um between them and what the row leaves over at its two ends, and
# u_walker on the south edge under bank 1, over the sequencer pins, so that
# its lanes reach the farthest bank in about 390 um. Lower left corners in
# um on the placement grid.
proc top_plan {} {
  set db [ord::get_db]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set bank [$db findMaster dcw_bank]
  set walker [$db findMaster dcw_walker]
  set bank_w [ord::dbu_to_microns [$bank getWidth]]
  set bank_h [ord::dbu_to_microns [$bank getHeight]]
  set walker_w [ord::dbu_to_microns [$walker getWidth]]
  set walker_h [ord::dbu_to_microns [$walker getHeight]]

  set spare [expr {$core_x1 - $core_x0 - 4 * $bank_w}]
  set channel [expr {min(12.0, $spare / 3.0)}]
  if {$channel < 4.0} {
    error "top_plan: four banks of [format %.1f $bank_w] um leave channels of [format %.1f $channel] um"
  }
  set north_gap 2.16
  set south_gap 8.64
  set plan [dict create bank_size [list $bank_w $bank_h] walker_size [list $walker_w $walker_h]]
  set x [expr {$core_x0 + ($spare - 3 * $channel) / 2}]
  set y [expr {$core_y1 - $bank_h - $north_gap}]
  for {set index 0} {$index < 4} {incr index} {
    dict set plan u_bank$index [snap_to_grid $x $y]
    set x [expr {$x + $bank_w + $channel}]
  }
  lassign [dict get $plan u_bank1] bank1_x
  dict set plan u_walker [snap_to_grid [expr {$bank1_x + ($bank_w - $walker_w) / 2}] [expr {$core_y0 + $south_gap}]]
  return $plan
}

