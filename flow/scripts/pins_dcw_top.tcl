# ============================================================================
# pins_dcw_top.tcl : top pins by interface and edge
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/pin_edges.tcl
source $::env(DESIGN_DIR)/../scripts/plan_top.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set margin 4.0
set plan [bank_row_plan]
lassign [dict get $plan u_walker] walker_x walker_y
lassign [dict get $plan walker_size] walker_w walker_h
lassign [dict get $plan bank_size] bank_w bank_h
lassign [dict get $plan u_bank1] bank1_x bank_y
lassign [dict get $plan u_bank2] bank2_x

proc lane_bits {lane} {
  concat "desc_ret_valid\[$lane\]" \
    [bus_bits desc_ret_status [expr {2 * $lane}] [expr {2 * $lane + 1}]] \
    [bus_bits desc_ret_id [expr {6 * $lane}] [expr {6 * $lane + 5}]] \
    [bus_bits desc_ret_data [expr {256 * $lane}] [expr {256 * $lane + 255}]]
}

# ---------------------------------------------------------------- south
# The sequencer request lies right under the walker, and the clock enters at
# the middle. The four return lanes take the edge east of the clock in
# order, beside the return crossbar, which is placed east of the walker.
# Lanes west of the walker had to pass under it, and overflowed the strip
# between the walker and the edge.
set middle [expr {$width / 2}]
place_edge_pins south M5 [concat seq_req_valid seq_req_ready [bus_bits seq_req_id] seq_req_bind \
  [bus_bits seq_req_set] [bus_bits seq_req_binding] [bus_bits seq_req_mask] [bus_bits seq_req_index]] \
  $walker_x [expr {$walker_x + $walker_w}]
place_edge_pins south M5 [list rst_n clk] [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge_pins south M5 [concat [lane_bits 0] [lane_bits 1] [lane_bits 2] [lane_bits 3]] \
  [expr {$middle + 2.0}] [expr {$width - $margin}]

# ---------------------------------------------------------------- north
# L2 sits above the two middle banks, and its buses cross them on M7. Each
# pin takes an M7 track clear of the grid's M7 straps, so that its wire runs
# straight down over the bank. A pin under a strap would need a jog in the
# few um above the bank row, which overflowed there.
set layer [[ord::get_db_tech] findLayer M7]
set grid [[ord::get_db_block] findTrackGrid $layer]
set track_start [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_step [expr {$::m7_strap_width + $::m7_strap_spacing}]
set keep_off [expr {$::m7_strap_width / 2 + 0.04 + [ord::dbu_to_microns [$layer getWidth]] / 2}]

set north_pins [concat \
  l2_req_valid [bus_bits l2_req_id] [bus_bits l2_req_addr] l2_req_credit \
  l2_fill_valid [bus_bits l2_fill_id] [bus_bits l2_fill_data]]
set free_tracks {}
set x [expr {$track_start + ceil(($bank1_x - $track_start) / $track_pitch) * $track_pitch}]
while {$x < $bank2_x + $bank_w} {
  set from_strap [expr {fmod($x - $core_x0 - $::m7_strap_offset, $strap_step)}]
  if {$from_strap > $keep_off && $strap_step - $from_strap > $keep_off} {
    lappend free_tracks $x
  }
  set x [expr {$x + $track_pitch}]
}
set step [expr {double([llength $free_tracks]) / [llength $north_pins]}]
if {$step < 2} {
  error "pins: [llength $north_pins] north pins on [llength $free_tracks] free M7 tracks"
}
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set position [expr {$step / 2}]
foreach pin $north_pins {
  set x [lindex $free_tracks [expr {int($position)}]]
  place_pin -pin_name $pin -layer M7 -location [list $x $height] -pin_size [list $pin_width 0.2] \
    -force_to_die_boundary
  set position [expr {$position + $step}]
}

# ---------------------------------------------------------------- west
# The MMU port, level with the walker.
place_edge_pins west M6 [concat \
  mmu_req_valid mmu_req_ready [bus_bits mmu_req_id] [bus_bits mmu_req_vaddr] \
  mmu_rsp_valid mmu_rsp_ready [bus_bits mmu_rsp_id] [bus_bits mmu_rsp_paddr] mmu_rsp_fault] \
  $walker_y [expr {$walker_y + $walker_h}]

# ---------------------------------------------------------------- east
# Register port and scan, below the bank row.
place_edge_pins east M6 [concat \
  clk_reg rst_reg_n reg_req reg_ack reg_we [bus_bits reg_addr] [bus_bits reg_wdata] [bus_bits reg_rdata] \
  scan_en [bus_bits scan_in] [bus_bits scan_out]] \
  $margin [expr {$bank_y - $margin}]

check_pins_placed
