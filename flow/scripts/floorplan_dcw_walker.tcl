# ============================================================================
# floorplan_dcw_walker.tcl : walker SRAM placement
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/macro_util.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2}]

# One layout SRAM for each bind point, on either side of the request
# register near the south edge. Their pin edges face the column between
# them, where the address datapath starts its way north to the lanes.
set layouts [insts_of_master fakeram7_128x64]
if {[llength $layouts] != 2} {
  error "floorplan: expected 2 layout SRAMs, found [llength $layouts]"
}
lassign [macro_size [lindex $layouts 0] R0] layout_w layout_h
set column 20.0
set layout_y [expr {$core_y0 + 6.0}]
place_on_grid [lindex $layouts 0] [expr {$middle - $column / 2 - $layout_w}] $layout_y MY
place_on_grid [lindex $layouts 1] [expr {$middle + $column / 2}] $layout_y R0

# ---------------------------------------------------------------- request register
# The request register's loads, the lanes' index products, lie east of the
# column, and pulled it there, a whole SRAM width from bind0. A region over
# the column between the pin faces keeps it where both SRAMs' address
# datapaths start.
set block [ord::get_db_block]
lassign [lmap value [list [expr {$middle - $column / 2}] $core_y0 [expr {$middle + $column / 2}] \
  [expr {$layout_y + $layout_h}]] {ord::microns_to_dbu $value}] box_x0 box_y0 box_x1 box_y1
set region [odb::dbRegion_create $block request_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
set group [odb::dbGroup_create $region request_column]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_request.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "floorplan: no cell of u_request found"
}
utl::info FLW 905 "Request register: $members cells in the column between the layout SRAMs."
