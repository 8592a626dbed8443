# ============================================================================
# floorplan_dcw_top.tcl : partition placement and channels of the top
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/plan_top.tcl

set block [ord::get_db_block]
set core_y1 [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# ---------------------------------------------------------------- partitions
set plan [bank_row_plan]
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

# ---------------------------------------------------------------- strip under the bank row
# No cell stands in the 4.32 um under the bank row. The bank pins, the L2
# wires that come down past banks 1 and 2 on M7 and the fill broadcast to all
# four banks all turn there, and with the fill register and its repeaters in
# the same rows the horizontal routes overflowed.
lassign [dict get $plan u_bank0] row_x0 bank_y
lassign [dict get $plan u_bank3] row_x1
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $row_x0] [ord::microns_to_dbu [expr {$bank_y - 4.32}]] \
  [ord::microns_to_dbu [expr {$row_x1 + $bank_w}]] [ord::microns_to_dbu $bank_y]

# The rows under the strip are cut as well, so that the tap and end cells,
# which are fixed, are not put under the blockage (the detailed placement
# check fails on fixed cells under a hard blockage). A row that crosses the
# strip keeps the parts left and right of it.
set strip_x0 [ord::microns_to_dbu $row_x0]
set strip_x1 [ord::microns_to_dbu [expr {$row_x1 + $bank_w}]]
set strip_y0 [ord::microns_to_dbu [expr {$bank_y - 4.32}]]
set strip_y1 [ord::microns_to_dbu $bank_y]
set cut_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [$box xMin]
  set rx1 [$box xMax]
  set ry0 [$box yMin]
  set ry1 [$box yMax]
  if {$ry1 <= $strip_y0 || $ry0 >= $strip_y1 || $rx1 <= $strip_x0 || $rx0 >= $strip_x1} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set spacing [$row getSpacing]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set name [$row getName]
  odb::dbRow_destroy $row
  incr cut_count
  set left_sites [expr {($strip_x0 - $rx0) / $spacing}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_w $site $rx0 $ry0 $orient $direction $left_sites $spacing
  }
  set right_x [expr {$strip_x1 + (($spacing - (($strip_x1 - $rx0) % $spacing)) % $spacing)}]
  set right_sites [expr {($rx1 - $right_x) / $spacing}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_e $site $right_x $ry0 $orient $direction $right_sites $spacing
  }
}
puts "floorplan: cut $cut_count rows under the strip below the bank row"
