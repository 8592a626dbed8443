# ============================================================================
# floorplan_dcw_top.tcl : partition placement and channels of the top
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/macro_util.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ---------------------------------------------------------------- partitions
set plan [top_plan]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition $name"
  }
  lassign [dict get $plan $name] x y
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# ---------------------------------------------------------------- channels
# Global placement keeps logic out of the channels, which then hold only the
# repeaters that repair puts there and the supply drops.
lassign [dict get $plan bank_size] bank_w bank_h
for {set index 0} {$index < 3} {incr index} {
  lassign [dict get $plan u_bank$index] left_x bank_y
  lassign [dict get $plan u_bank[expr {$index + 1}]] right_x
  set x0 [ord::microns_to_dbu [expr {$left_x + $bank_w}]]
  set x1 [ord::microns_to_dbu $right_x]
  set y0 [ord::microns_to_dbu $bank_y]
  set y1 [ord::microns_to_dbu $core_y1]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
