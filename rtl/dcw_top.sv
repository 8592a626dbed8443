// ============================================================================
// dcw_top.sv : descriptor walker and four-bank cache, one shader array
// ============================================================================
module dcw_top
  import dcw_pkg::*;
(
  // core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // sequencer request
  input  logic                    seq_req_valid,
  output logic                    seq_req_ready,
  input  logic [ID_W-1:0]         seq_req_id,
  input  logic                    seq_req_bind,
  input  logic [2:0]              seq_req_set,
  input  logic [3:0]              seq_req_binding,
  input  logic [LANES-1:0]        seq_req_mask,
  input  logic [LANES*INDEX_W-1:0] seq_req_index,

  // descriptor return
  output logic [LANES-1:0]        desc_ret_valid,
  output logic [LANES*ID_W-1:0]   desc_ret_id,
  output logic [LANES*2-1:0]      desc_ret_status,
  output logic [LANES*DESC_W-1:0] desc_ret_data,

  // GPU MMU
  output logic                    mmu_req_valid,
  input  logic                    mmu_req_ready,
  output logic [3:0]              mmu_req_id,
  output logic [VADDR_W-1:5]      mmu_req_vaddr,
  input  logic                    mmu_rsp_valid,
  output logic                    mmu_rsp_ready,
  input  logic [3:0]              mmu_rsp_id,
  input  logic [PADDR_W-1:5]      mmu_rsp_paddr,
  input  logic                    mmu_rsp_fault,

  // L2
  output logic                    l2_req_valid,
  output logic [3:0]              l2_req_id,
  output logic [PADDR_W-1:6]      l2_req_addr,
  input  logic                    l2_req_credit,
  input  logic                    l2_fill_valid,
  input  logic [3:0]              l2_fill_id,
  input  logic [LINE_BITS-1:0]    l2_fill_data,

  // register port
  input  logic                    clk_reg,
  input  logic                    rst_reg_n,
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_we,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  // scan
  input  logic                    scan_en,
  input  logic [12:0]             scan_in,
  output logic [12:0]             scan_out
);

endmodule
