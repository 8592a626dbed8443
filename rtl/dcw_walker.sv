// ============================================================================
// dcw_walker.sv : descriptor-set walker partition
// ============================================================================
module dcw_walker
  import dcw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     wake,

  // sequencer request
  input  logic                     seq_req_valid,
  output logic                     seq_req_ready,
  input  logic [ID_W-1:0]          seq_req_id,
  input  logic                     seq_req_bind,
  input  logic [2:0]               seq_req_set,
  input  logic [3:0]               seq_req_binding,
  input  logic [LANES-1:0]         seq_req_mask,
  input  logic [LANES*INDEX_W-1:0] seq_req_index,

  // GPU MMU
  output logic                     mmu_req_valid,
  input  logic                     mmu_req_ready,
  output logic [3:0]               mmu_req_id,
  output logic [VADDR_W-1:5]       mmu_req_vaddr,
  input  logic                     mmu_rsp_valid,
  output logic                     mmu_rsp_ready,
  input  logic [3:0]               mmu_rsp_id,
  input  logic [PADDR_W-1:5]       mmu_rsp_paddr,
  input  logic                     mmu_rsp_fault,

  // lanes to the request crossbar
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES*DADDR_W-1:0] lane_addr,
  output logic [LANES*2-1:0]       lane_status,
  output logic [ID_W-1:0]          lane_id,
  output logic [OWNER_W-1:0]       lane_owner,
  output logic [GEN_W-1:0]         lane_gen,
  input  logic [LANES-1:0]         lane_grant,

  // register block
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [REG_ADDR_W-1:0]    cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // flash clear and bank state
  output logic                     flush_req,
  input  logic                     bank_busy,
  input  logic                     ans_late,

  // scan
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

endmodule
