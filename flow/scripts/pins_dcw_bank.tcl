# ============================================================================
# pins_dcw_bank.tcl : bank pins, all on the south edge on M5
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/pin_edges.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2}]
set margin 2.0
set gap 0.5

# Each data SRAM holds one half of every descriptor: the low halves stand at
# the west edge and the high halves at the east edge, so the fill and return
# bits of each half enter on its side and the control pins take the middle.
set west [concat \
  [bus_bits fill_data 0 127] [bus_bits fill_data 256 383] \
  [bus_bits ret_data 0 127]]
set east [concat \
  [bus_bits ret_data 128 255] \
  [bus_bits fill_data 128 255] [bus_bits fill_data 384 511]]

# fill and miss control west of the clock, lookups and returns east of it
set middle_west [concat \
  scan_en [bus_bits scan_in] [bus_bits scan_out] \
  fill_valid [bus_bits fill_entry] \
  miss_valid [bus_bits miss_addr] [bus_bits miss_entry] miss_grant \
  flush wake rst_n]
set middle_east [concat \
  lookup_valid [bus_bits lookup_addr] [bus_bits lookup_lane] [bus_bits lookup_id] \
  [bus_bits lookup_owner] [bus_bits lookup_gen] lookup_ready lookup_busy \
  ret_valid ret_answer [bus_bits ret_lane] [bus_bits ret_id] ret_grant ret_late]

place_edge_pins south M5 [list clk] [expr {$middle - $gap}] [expr {$middle + $gap}]
place_edge_pins south M5 [concat $west $middle_west] $margin [expr {$middle - $gap}]
place_edge_pins south M5 [concat $middle_east $east] [expr {$middle + $gap}] [expr {$width - $margin}]

check_pins_placed
