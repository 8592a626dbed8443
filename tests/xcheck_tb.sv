// ============================================================================
// xcheck_tb.sv : four-state reset and idle check of dcw_top
// ============================================================================
`timescale 1ns/1ps
module xcheck_tb;

  import dcw_pkg::*;

  // ==========================================================================
  // Run lengths
  // ==========================================================================
  // Both resets are held for 200 core cycles, which is 10 clk_reg cycles.
  // Outputs are checked from the middle of the reset on, so that every
  // synchronizer and partition reset register has reached its logic.
  localparam int RESET_CYCLES = 200;
  localparam int CHECK_FROM   = RESET_CYCLES / 2;
  localparam int SETTLE       = 32;
  localparam int IDLE_CYCLES  = 400;
  localparam int GATES        = 6;

  logic   clk       = 1'b0;
  logic   clk_reg   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   rst_reg_n = 1'b0;
  int     cycle     = 0;

  always #0.5 clk = ~clk;
  always #10.0 clk_reg = ~clk_reg;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Every valid and request input is held low and every payload unknown, so
  // an output that depends on a payload without its valid shows up as X.
  logic [LANES-1:0]         desc_ret_valid;
  logic [LANES*ID_W-1:0]    desc_ret_id;
  logic [LANES*2-1:0]       desc_ret_status;
  logic [LANES*DESC_W-1:0]  desc_ret_data;
  logic                     seq_req_ready;
  logic                     mmu_req_valid;
  logic [3:0]               mmu_req_id;
  logic [VADDR_W-1:5]       mmu_req_vaddr;
  logic                     mmu_rsp_ready;
  logic                     l2_req_valid;
  logic [3:0]               l2_req_id;
  logic [PADDR_W-1:6]       l2_req_addr;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic [12:0]              scan_out;

  dcw_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_req_valid   (1'b0),
    .seq_req_ready   (seq_req_ready),
    .seq_req_id      ('x),
    .seq_req_bind    (1'bx),
    .seq_req_set     ('x),
    .seq_req_binding ('x),
    .seq_req_mask    ('x),
    .seq_req_index   ('x),
    .desc_ret_valid  (desc_ret_valid),
    .desc_ret_id     (desc_ret_id),
    .desc_ret_status (desc_ret_status),
    .desc_ret_data   (desc_ret_data),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (1'b0),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_vaddr   (mmu_req_vaddr),
    .mmu_rsp_valid   (1'b0),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_id      ('x),
    .mmu_rsp_paddr   ('x),
    .mmu_rsp_fault   (1'bx),
    .l2_req_valid    (l2_req_valid),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_credit   (1'b0),
    .l2_fill_valid   (1'b0),
    .l2_fill_id      ('x),
    .l2_fill_data    ('x),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_we          (1'bx),
    .reg_addr        ('x),
    .reg_wdata       ('x),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"seq_req_ready", "desc_ret_valid", "mmu_req_valid",
                             "mmu_rsp_ready", "l2_req_valid", "reg_ack"};
  int    first_unknown [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  bit    checking = 1'b0;
  string phase = "reset";

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(seq_req_ready);
      1: return $isunknown(desc_ret_valid);
      2: return $isunknown(mmu_req_valid);
      3: return $isunknown(mmu_rsp_ready);
      4: return $isunknown(l2_req_valid);
      default: return $isunknown(reg_ack);
    endcase
  endfunction

  // Sampled half a core cycle after each rising edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            $display("xcheck: %s unknown in cycle %0d (%s)", names[index], cycle, phase);
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Root gates
  // ==========================================================================
  string gate_names [GATES] = '{"u_core_gate", "u_walker.u_root_gate", "u_bank0.u_root_gate",
                                "u_bank1.u_root_gate", "u_bank2.u_root_gate", "u_bank3.u_root_gate"};
  int    gate_pulses [GATES];
  bit    counting = 1'b0;

  always @(posedge dut.u_core_gate.gated_clk)         if (counting) gate_pulses[0]++;
  always @(posedge dut.u_walker.u_root_gate.gated_clk) if (counting) gate_pulses[1]++;
  always @(posedge dut.u_bank0.u_root_gate.gated_clk)  if (counting) gate_pulses[2]++;
  always @(posedge dut.u_bank1.u_root_gate.gated_clk)  if (counting) gate_pulses[3]++;
  always @(posedge dut.u_bank2.u_root_gate.gated_clk)  if (counting) gate_pulses[4]++;
  always @(posedge dut.u_bank3.u_root_gate.gated_clk)  if (counting) gate_pulses[5]++;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int failures;

    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);

    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    phase = "idle";

    repeat (SETTLE) @(negedge clk);
    counting = 1'b1;
    repeat (IDLE_CYCLES - SETTLE) @(negedge clk);
    counting = 1'b0;

    // ------------------------------------------------------------ report
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $error("xcheck: %s unknown in %0d cycles from cycle %0d", names[index],
               unknown_cycles[index], first_unknown[index]);
        failures++;
      end
    end
    for (int index = 0; index < GATES; index++) begin
      if (gate_pulses[index] != 0) begin
        $error("xcheck: root gate %s gave %0d clock pulses in the last %0d idle cycles",
               gate_names[index], gate_pulses[index], IDLE_CYCLES - SETTLE);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d control outputs known from reset cycle %0d through %0d idle cycles, %0d root gates closed",
               OUTPUTS, CHECK_FROM, IDLE_CYCLES, GATES);
    end else begin
      $display("XCHECK FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
