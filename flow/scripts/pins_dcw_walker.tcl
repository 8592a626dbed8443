# ============================================================================
# pins_dcw_walker.tcl : walker pins by interface and edge
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/pin_edges.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$width / 2}]
set margin 2.0
set gap 0.5

# ---------------------------------------------------------------- south
# The sequencer request enters from the top's south edge below, with the
# clock at the middle.
place_edge_pins south M5 [list clk] [expr {$middle - $gap}] [expr {$middle + $gap}]
place_edge_pins south M5 [concat rst_n seq_req_valid seq_req_ready [bus_bits seq_req_id] \
  seq_req_bind [bus_bits seq_req_set] [bus_bits seq_req_binding] [bus_bits seq_req_mask]] \
  $margin [expr {$middle - $gap}]
place_edge_pins south M5 [bus_bits seq_req_index] [expr {$middle + $gap}] [expr {$width - $margin}]

# ---------------------------------------------------------------- north
# Lanes leave towards the bank row, lane 0 at the west. Each lane keeps its
# valid, status, address and grant together, and the shared id, owner and
# generation sit between lanes 1 and 2.
set north {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane == 2} {
    lappend north {*}[bus_bits lane_id] {*}[bus_bits lane_owner] {*}[bus_bits lane_gen]
  }
  lappend north "lane_valid\[$lane\]" "lane_grant\[$lane\]"
  lappend north {*}[bus_bits lane_status [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  lappend north {*}[bus_bits lane_addr [expr {46 * $lane}] [expr {46 * $lane + 45}]]
}
place_edge_pins north M5 $north $margin [expr {$width - $margin}]

# ---------------------------------------------------------------- west
# The MMU port faces the top's west edge.
place_edge_pins west M4 [concat \
  mmu_req_valid mmu_req_ready [bus_bits mmu_req_id] [bus_bits mmu_req_vaddr] \
  mmu_rsp_valid mmu_rsp_ready [bus_bits mmu_rsp_id] [bus_bits mmu_rsp_paddr] mmu_rsp_fault] \
  $margin [expr {$height - $margin}]

# ---------------------------------------------------------------- east
# Register block, wake, flash clear and scan face the top's register logic.
place_edge_pins east M4 [concat \
  scan_en [bus_bits scan_in] [bus_bits scan_out] \
  bank_busy ans_late flush_req wake \
  cfg_req cfg_we cfg_ack [bus_bits cfg_addr] [bus_bits cfg_wdata] [bus_bits cfg_rdata]] \
  $margin [expr {$height - $margin}]

check_pins_placed
