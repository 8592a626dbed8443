# ============================================================================
# spare_cells.tcl : spare cell groups on a grid over the logic
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------- group
# Kind and master of each cell of a group, in the order of placement. The
# library has no two-input multiplexer, so an AO22 with a group inverter on
# the select stands in.
set group_cells {
  tie0  TIELOx1_ASAP7_75t_R
  inv0  INVx2_ASAP7_75t_R
  inv1  INVx2_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  buf1  BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  aoi0  AOI21x1_ASAP7_75t_R
  aoi1  AOI21x1_ASAP7_75t_R
  oai0  OAI21x1_ASAP7_75t_R
  oai1  OAI21x1_ASAP7_75t_R
  xor0  XOR2x1_ASAP7_75t_R
  xnor0 XNOR2x1_ASAP7_75t_R
  ao0   AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
}
set flop_master SDFHx1_ASAP7_75t_R

# ---------------------------------------------------------------- clocks
# A group's flop hangs behind the level's root gate. The groups nearest the
# gate get a second flop on the ungated clock, and at the top the groups
# nearest the register port take clk_reg instead.
if {[$block getName] eq "dcw_top"} {
  set root_gate [$block findInst u_core_gate.u_icg]
  set pitch 30.0
} else {
  set root_gate [$block findInst u_root_gate.u_icg]
  set pitch 20.0
}
if {$root_gate eq "NULL"} {
  error "spare_cells: no root gate in [$block getName]"
}
set gated_clock [[$root_gate findITerm GCLK] getNet]
set free_clock [[$root_gate findITerm CLK] getNet]
set scan_en [scan_enable_net]

set register_clock NULL
set register_center {}
if {[$block getName] eq "dcw_top"} {
  set register_clock [behind_input_buffer [[$block findBTerm clk_reg] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$register_clock getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set register_center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ---------------------------------------------------------------- grid points
# A point takes a group where rows lie under the whole group and no macro,
# halo or placement blockage covers it. Rows stop at the macro halos, so the
# row test keeps groups out of the keep-outs, and the blockage test keeps
# them out of the top's channels and the strip under the bank row.
set site_h [[lindex [$block getRows] 0] getBBox]
set row_h [expr {[$site_h yMax] - [$site_h yMin]}]
set group_w [ord::microns_to_dbu 5.0]
set group_h [expr {2 * $row_h}]

proc covered_by_rows {block x0 y0 x1 y1 row_h} {
  for {set y $y0} {$y < $y1} {incr y $row_h} {
    set found 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc overlaps_box {box x0 y0 x1 y1} {
  expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}
}

proc free_of_blocks {block x0 y0 x1 y1} {
  foreach blockage [$block getBlockages] {
    if {[overlaps_box [$blockage getBBox] $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [overlaps_box [$inst getBBox] $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set pitch_dbu [ord::microns_to_dbu $pitch]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch_dbu}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch_dbu}]
set margin_x [expr {([$core xMax] - [$core xMin] - ($columns - 1) * $pitch_dbu) / 2}]
set margin_y [expr {([$core yMax] - [$core yMin] - ($rows - 1) * $pitch_dbu) / 2}]
# A point that falls on a keep-out may move by up to a quarter of the pitch,
# so that narrow logic between macros still gets its groups.
set step [ord::microns_to_dbu 1.0]
set offsets {{0 0}}
for {set reach 1} {$reach <= int($pitch / 4)} {incr reach} {
  foreach {dx dy} [list $reach 0 -$reach 0 0 $reach 0 -$reach $reach $reach -$reach $reach $reach -$reach -$reach -$reach] {
    lappend offsets [list $dx $dy]
  }
}
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    foreach offset $offsets {
      lassign $offset dx dy
      set x [expr {[$core xMin] + $margin_x + $column * $pitch_dbu - $group_w / 2 + $dx * $step}]
      set y [expr {[$core yMin] + $margin_y + $row * $pitch_dbu + $dy * $step}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
      if {[covered_by_rows $block $x $y [expr {$x + $group_w}] [expr {$y + $group_h}] $row_h]
          && [free_of_blocks $block $x $y [expr {$x + $group_w}] [expr {$y + $group_h}]]} {
        lappend points [list [format %02d $column] [format %02d $row] $x $y]
        break
      }
    }
  }
}
if {![llength $points]} {
  error "spare_cells: no grid point in the logic region of [$block getName]"
}

proc nearest_points {points center count} {
  lassign $center cx cy
  set ranked {}
  foreach point $points {
    lassign $point column row x y
    lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] "${column}_$row"]
  }
  lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}
}
set free_groups [nearest_points $points [$root_gate getLocation] 3]
set register_groups {}
if {$register_clock ne "NULL"} {
  set register_groups [nearest_points $points $register_center 3]
}

# ---------------------------------------------------------------- cells
# Every input is tied low by the group's tie cell, and every output but the
# flop's QN, which the scan stitch links on, stays unloaded.
set ::spare_register_flops {}
set ::spare_gates {}
set spare_count 0
set flop_count [dict create gated 0 free 0 register 0]
foreach point $points {
  lassign $point column row x0 y0
  set group "${column}_$row"
  set cells $group_cells
  if {$group in $free_groups} {
    lappend cells flop1 $flop_master
  }
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set x $x0
  set y $y0
  foreach {kind master_name} $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    if {$x + [$master getWidth] > $x0 + $group_w} {
      set x $x0
      incr y $row_h
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_count
    if {![string match flop* $kind]} {
      lappend ::spare_gates $inst
    }

    if {$kind eq "tie0"} {
      [$inst findITerm L] connect $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {
          if {$kind eq "flop1"} {
            $iterm connect $free_clock
            dict incr flop_count free
          } elseif {$group in $register_groups} {
            $iterm connect $register_clock
            lappend ::spare_register_flops $inst
            dict incr flop_count register
          } else {
            $iterm connect $gated_clock
            dict incr flop_count gated
          }
        }
        SE {
          $iterm connect $scan_en
        }
        SI {
        }
        default {
          $iterm connect $tie_net
        }
      }
    }
  }
}
global_connect

utl::info FLW 905 "Spare cells: [llength $points] groups at a pitch of $pitch um, $spare_count cells,\
  flops [dict get $flop_count gated] behind [$root_gate getName], [dict get $flop_count free] on\
  [$free_clock getName], [dict get $flop_count register] on clk_reg."
