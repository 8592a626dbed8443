# ============================================================================
# plan_top.tcl : bank row, channels and walker place of the top
# ============================================================================

# Partition corners go on a grid of 0.432 um in x, which is 8 sites and 9
# M5 tracks, so the M5 pins of the partitions land on the top's M5 tracks.
# In y the grid is 2.16 um, 8 rows and 45 M4 tracks.
set ::plan_grid_x 0.432
set ::plan_grid_y 2.16

# M7 straps of the top grid, VDD and VSS in turn every 1.2 um from the core
# edge. The grid and the north pins both keep to these figures. Each bank
# takes its current from its M6 pins, 0.288 um wide, so their run to the
# nearest M7 strap of each net counts most in the drop, and at 9.6 um for
# each net it gave up to 8 mV of the 13.4 mV of bank 2. The straps keep to
# 0.544 um, the widest M7 of the router's width table, since the deck
# allows no vertical M7 wider than 0.64 um.
set ::m7_strap_width   0.544
set ::m7_strap_spacing 0.656
set ::m7_strap_pitch   2.4
set ::m7_strap_offset  2.0

proc plan_floor {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc plan_ceil {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# u_bank0 to u_bank3 in a row along the north edge, west to east, and
# u_walker on the south edge under bank 1. Lower left corners in um.
proc bank_row_plan {} {
  set db [ord::get_db]
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set bank [$db findMaster dcw_bank]
  set walker [$db findMaster dcw_walker]
  set bank_w [ord::dbu_to_microns [$bank getWidth]]
  set bank_h [ord::dbu_to_microns [$bank getHeight]]
  set walker_w [ord::dbu_to_microns [$walker getWidth]]
  set walker_h [ord::dbu_to_microns [$walker getHeight]]

  # The step from bank to bank is rounded down to the grid, so no channel
  # comes out wider than 12 um.
  set channel_limit 12.0
  set step [plan_floor [expr {$bank_w + $channel_limit}] $::plan_grid_x]
  set channel [expr {$step - $bank_w}]
  if {$channel < 4.0} {
    error "plan_top: banks of [format %.3f $bank_w] um leave channels of [format %.3f $channel] um"
  }
  set row [expr {3 * $step + $bank_w}]
  if {$row > $core_x1 - $core_x0} {
    error "plan_top: the bank row of [format %.3f $row] um is wider than the core"
  }

  set north_gap 2.16
  set south_gap 8.64
  set x [plan_floor [expr {$core_x0 + ($core_x1 - $core_x0 - $row) / 2}] $::plan_grid_x]
  set y [plan_floor [expr {$core_y1 - $north_gap - $bank_h}] $::plan_grid_y]
  set plan [dict create bank_size [list $bank_w $bank_h] walker_size [list $walker_w $walker_h] \
    channel $channel]
  for {set index 0} {$index < 4} {incr index} {
    dict set plan u_bank$index [list $x $y]
    set x [expr {$x + $step}]
  }

  lassign [dict get $plan u_bank1] bank1_x
  set walker_x [plan_floor [expr {$bank1_x + ($bank_w - $walker_w) / 2}] $::plan_grid_x]
  set walker_y [plan_ceil [expr {$core_y0 + $south_gap}] $::plan_grid_y]
  if {$walker_y + $walker_h > $y} {
    error "plan_top: the walker reaches into the bank row"
  }
  dict set plan u_walker [list $walker_x $walker_y]
  return $plan
}
