// ============================================================================
// dcw_walker_mmu.sv : translation request and response registers
// ============================================================================
module dcw_walker_mmu
  import dcw_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,

  // translation of one pointer
  input  logic                 start,
  input  logic [OWNER_W-1:0]   start_id,
  input  logic [VBASE_W-1:0]   start_vaddr,
  output logic                 done,
  output logic                 fault,
  output logic [DADDR_W-1:0]   paddr,
  output logic                 busy,

  // GPU MMU
  output logic                 mmu_req_valid,
  input  logic                 mmu_req_ready,
  output logic [3:0]           mmu_req_id,
  output logic [VADDR_W-1:5]   mmu_req_vaddr,
  input  logic                 mmu_rsp_valid,
  output logic                 mmu_rsp_ready,
  input  logic [3:0]           mmu_rsp_id,
  input  logic [PADDR_W-1:5]   mmu_rsp_paddr,
  input  logic                 mmu_rsp_fault
);

  logic outstanding;
  logic capture;

  // ------------------------------------------------------------ request
  always_ff @(posedge clk) begin
    if (reset) begin
      mmu_req_valid <= 1'b0;
      mmu_req_id    <= '0;
      mmu_req_vaddr <= '0;
    end else if (start) begin
      mmu_req_valid <= 1'b1;
      mmu_req_id    <= start_id;
      mmu_req_vaddr <= start_vaddr;
    end else if (mmu_req_ready) begin
      mmu_req_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------ response
  // Ready follows the port reset one cycle later, so it is low in every
  // cycle in which the registered reset is asserted.
  always_ff @(posedge clk) begin
    mmu_rsp_ready <= rst_n;
  end

  // Only the response to the one outstanding request is taken.
  assign capture = mmu_rsp_valid & mmu_rsp_ready & outstanding & (mmu_rsp_id == mmu_req_id);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 1'b0;
      done        <= 1'b0;
    end else begin
      outstanding <= start | (outstanding & !capture);
      done        <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      fault <= mmu_rsp_fault;
      paddr <= mmu_rsp_paddr;
    end
  end

  assign busy = outstanding | done;

endmodule
