# ============================================================================
# pins_dcw_top.tcl : top pins by interface and edge
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/pin_edges.tcl
source $::env(DESIGN_DIR)/../scripts/macro_util.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set margin 4.0
set plan [top_plan]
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
# The sequencer request lies right under the walker. Return lanes 0 and 1
# take the edge west of it and lanes 2 and 3 the edge east of the clock,
# which enters at the middle.
set middle [expr {$width / 2}]
place_edge_pins south M5 [concat seq_req_valid seq_req_ready [bus_bits seq_req_id] seq_req_bind \
  [bus_bits seq_req_set] [bus_bits seq_req_binding] [bus_bits seq_req_mask] [bus_bits seq_req_index]] \
  $walker_x [expr {$walker_x + $walker_w}]
place_edge_pins south M5 [concat [lane_bits 0] [lane_bits 1]] $margin [expr {$walker_x - 1.0}]
place_edge_pins south M5 [list rst_n clk] [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge_pins south M5 [concat [lane_bits 2] [lane_bits 3]] [expr {$middle + 2.0}] [expr {$width - $margin}]

# ---------------------------------------------------------------- north
# L2 sits above the two middle banks, and its buses cross them on M7.
place_edge_pins north M7 [concat \
  l2_req_valid [bus_bits l2_req_id] [bus_bits l2_req_addr] l2_req_credit \
  l2_fill_valid [bus_bits l2_fill_id] [bus_bits l2_fill_data]] \
  $bank1_x [expr {$bank2_x + $bank_w}]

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
