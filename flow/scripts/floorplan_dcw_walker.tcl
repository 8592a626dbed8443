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
