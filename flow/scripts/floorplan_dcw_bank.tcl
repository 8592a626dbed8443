# ============================================================================
# floorplan_dcw_bank.tcl : bank SRAM placement
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/macro_util.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2}]

# ---------------------------------------------------------------- data SRAMs
# The SRAM that returns descriptor bits 127:0 stands at the west edge,
# mirrored, and the other at the east edge. Both pin edges face the middle.
set data [insts_of_master fakeram_256x128]
if {[llength $data] != 2} {
  error "floorplan: expected 2 data SRAMs, found [llength $data]"
}
if {[drives_port [lindex $data 1] {ret_data[0]} 6]} {
  set data [lreverse $data]
}
lassign $data data_low data_high
lassign [macro_size $data_low MY] data_w data_h
set data_y [expr {$core_y0 + ($core_y1 - $core_y0 - $data_h) / 2}]
place_on_grid $data_low $core_x0 $data_y MY
place_on_grid $data_high [expr {$core_x1 - $data_w}] $data_y R0

# ---------------------------------------------------------------- tag SRAMs
# Two stacks of two near the south edge, next to the lookup register, with
# their pin edges facing a column in the middle that holds the compare.
set tags [insts_of_master fakeram_32x46]
if {[llength $tags] != 4} {
  error "floorplan: expected 4 tag SRAMs, found [llength $tags]"
}
lassign [macro_size [lindex $tags 0] R0] tag_w tag_h
set column 14.0
set tag_y0 [expr {$core_y0 + 8.0}]
set tag_y1 [expr {$tag_y0 + $tag_h + 4.32}]
place_on_grid [lindex $tags 0] [expr {$middle - $column / 2 - $tag_w}] $tag_y0 MY
place_on_grid [lindex $tags 1] [expr {$middle - $column / 2 - $tag_w}] $tag_y1 MY
place_on_grid [lindex $tags 2] [expr {$middle + $column / 2}] $tag_y0 R0
place_on_grid [lindex $tags 3] [expr {$middle + $column / 2}] $tag_y1 R0

