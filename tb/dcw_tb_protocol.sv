// ============================================================================
// dcw_tb_protocol.sv : port protocol and reset checks
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_protocol
  import dcw_pkg::*;
  import dcw_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_reg,
  input  logic                 rst_reg_n,

  input  logic                 seq_req_ready,
  input  logic [LANES-1:0]     desc_ret_valid,
  input  logic                 mmu_req_valid,
  input  logic                 mmu_req_ready,
  input  logic [3:0]           mmu_req_id,
  input  logic [VADDR_W-1:5]   mmu_req_vaddr,
  input  logic                 mmu_rsp_ready,
  input  logic                 l2_req_valid,
  input  logic                 reg_req,
  input  logic                 reg_ack
);

  logic               judge_core   = 1'b0;
  logic               judge_reg    = 1'b0;
  int                 core_low     = 0;
  int                 core_high    = 0;
  int                 reg_low      = 0;
  logic [3:0]         core_low_seen = '0;

  logic               mmu_waiting  = 1'b0;
  logic [3:0]         mmu_id_held  = '0;
  logic [VADDR_W-1:5] mmu_vaddr_held = '0;
  logic               req_before   = 1'b0;
  logic               ack_before   = 1'b0;
  logic               acknowledged = 1'b0;
  int                 core_low_reg = 0;

  // ------------------------------------------------------------ core ports
  always @(negedge clk) begin
    logic in_reset;
    logic held;
    logic dropped;

    if (!rst_n) begin
      core_low++;
      core_high = 0;
      if (core_low >= CORE_RESET_SETTLE) begin
        judge_core = 1'b1;
      end
    end else begin
      core_low = 0;
      core_high++;
    end
    in_reset      = !rst_n && core_low >= CORE_RESET_SETTLE;
    held          = core_low_seen[2];
    dropped       = core_low_seen[3];
    core_low_seen = {core_low_seen[2:0], !rst_n};

    if (judge_core) begin

      // Both ready flops follow rst_n through the synchronizer and the
      // partition reset register, so each is low after every edge that comes
      // two edges after one that sampled rst_n low.
      if ((in_reset || held) && seq_req_ready) begin
        fail("seq_req_ready is high while the core is in reset");
      end
      if (in_reset && desc_ret_valid != '0) begin
        fail("desc_ret_valid is high while the core is in reset");
      end
      if (in_reset && mmu_req_valid) begin
        fail("mmu_req_valid is high while the core is in reset");
      end
      if ((in_reset || held) && mmu_rsp_ready) begin
        fail("mmu_rsp_ready is high while the core is in reset");
      end
      if (in_reset && l2_req_valid) begin
        fail("l2_req_valid is high while the core is in reset");
      end

      if (rst_n && core_high > 8 && !mmu_rsp_ready) begin
        fail("mmu_rsp_ready is low outside a core reset");
      end

      // MMU request holds until taken, or until the walker's reset drops it
      // three edges after rst_n is sampled low
      if (rst_n && core_low == 0 && mmu_waiting && !dropped) begin
        if (!mmu_req_valid) begin
          fail("mmu_req_valid fell before mmu_req_ready took the request");
        end else if (mmu_req_id != mmu_id_held || mmu_req_vaddr != mmu_vaddr_held) begin
          fail("mmu_req_id or mmu_req_vaddr changed while the request waited");
        end
      end
    end
    mmu_waiting    = rst_n && mmu_req_valid && !mmu_req_ready;
    mmu_id_held    = mmu_req_id;
    mmu_vaddr_held = mmu_req_vaddr;
  end

  // ------------------------------------------------------------ register port
  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low++;
      if (reg_low >= REG_RESET_SETTLE) begin
        judge_reg = 1'b1;
      end
    end else begin
      reg_low = 0;
    end
    core_low_reg = rst_n ? 0 : core_low_reg + 1;

    if (judge_reg && judge_core) begin
      if (!rst_reg_n && reg_low >= REG_RESET_SETTLE && reg_ack) begin
        fail("reg_ack is high while the register port is in reset");
      end
      if (rst_reg_n && reg_low == 0) begin
        if (reg_ack && !ack_before && !req_before) begin
          fail("reg_ack rose without a request");
        end
        if (!reg_ack && ack_before && req_before) begin
          fail("reg_ack fell while the request was still high");
        end
        if (reg_ack && ack_before && !reg_req && !req_before) begin
          fail("reg_ack stayed high for more than one clk_reg cycle after the request fell");
        end
        if (reg_ack && !ack_before && acknowledged) begin
          fail("reg_ack rose a second time for one access");
        end

        // An acknowledge that the core side raised before the reset reached
        // it still crosses to reg_ack in the first three clk_reg cycles.
        if (reg_ack && !ack_before && core_low_reg > REG_RESET_SETTLE) begin
          fail("reg_ack rose while the core is in reset");
        end
      end
    end

    // one acknowledge per access
    if (!rst_reg_n || (reg_req && !req_before)) begin
      acknowledged = 1'b0;
    end else if (reg_ack && !ack_before) begin
      acknowledged = 1'b1;
    end
    req_before = reg_req && rst_reg_n;
    ack_before = reg_ack && rst_reg_n;
  end

endmodule
