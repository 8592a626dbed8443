// ============================================================================
// dcw_tb_mmu.sv : GPU MMU responder with set delays and faults
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_mmu
  import dcw_pkg::*;
  import dcw_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  real                drive_delay,
  input  longint             cycle,

  input  logic               mmu_req_valid,
  output logic               mmu_req_ready,
  input  logic [3:0]         mmu_req_id,
  input  logic [VADDR_W-1:5] mmu_req_vaddr,
  output logic               mmu_rsp_valid,
  input  logic               mmu_rsp_ready,
  output logic [3:0]         mmu_rsp_id,
  output logic [PADDR_W-1:5] mmu_rsp_paddr,
  output logic               mmu_rsp_fault
);

  typedef struct packed {
    longint      due;
    logic [3:0]  id;
    logic [45:0] paddr;
    logic        fault;
  } response_t;

  // ------------------------------------------------------------ settings
  int          delay_min         = 2;
  int          delay_max         = 8;
  int          ready_permille    = 1000;
  int          fault_permille    = 0;
  logic        hold              = 1'b0;
  logic        stray_on          = 1'b0;   // repeat one response while no other is due
  logic [3:0]  stray_id          = '0;
  logic [45:0] stray_paddr       = '0;
  logic        stray_fault       = 1'b0;
  logic [63:0] random_state      = 64'h0BAD_5EED_0000_0001;

  // Translations the tests set up; a virtual base outside the table maps to
  // itself with bit 50 set.
  logic [46:0] table_entry [longint];

  response_t   responses[$];
  response_t   active;
  logic        presenting = 1'b0;
  longint      requests   = 0;
  longint      answered   = 0;
  longint      strays     = 0;
  logic [2:0]  reset_seen = '0;

  // transfers that the tests look at, by the value of cycle after their edge
  longint      request_edge[$];
  logic [3:0]  request_id[$];
  logic [43:0] request_vaddr[$];
  longint      answer_edge[$];

  initial begin
    mmu_req_ready = 1'b0;
    mmu_rsp_valid = 1'b0;
    mmu_rsp_id    = '0;
    mmu_rsp_paddr = '0;
    mmu_rsp_fault = 1'b0;
    active        = '0;
  end

  // ------------------------------------------------------------ test interface
  function automatic void map(logic [43:0] vbase, logic [45:0] pbase, logic fault);
    table_entry[longint'(vbase)] = {fault, pbase};
  endfunction

  function automatic void reseed(int seed);
    random_state = seed_state(seed, 2);
  endfunction

  function automatic int pending();
    return responses.size() + (presenting ? 1 : 0);
  endfunction

  function automatic void clear_log();
    request_edge.delete();
    request_id.delete();
    request_vaddr.delete();
    answer_edge.delete();
  endfunction

  function automatic response_t translate(logic [3:0] id, logic [43:0] vbase);
    response_t response;
    response.id = id;
    if (table_entry.exists(longint'(vbase))) begin
      response.paddr = table_entry[longint'(vbase)][45:0];
      response.fault = table_entry[longint'(vbase)][46];
    end else begin
      response.paddr = {2'b10, vbase};
      response.fault = 1'b0;
    end
    if (fault_permille > 0 && random_range(random_state, 0, 999) < fault_permille) begin
      response.fault = 1'b1;
    end
    response.due = cycle + longint'(random_range(random_state, delay_min, delay_max));
    return response;
  endfunction

  // ------------------------------------------------------------ responder
  // rst_n passes two register stages in the model, as it does in the block.
  // The model therefore still answers at the edge that first samples rst_n
  // low and at the two after it, and takes no request at the two edges after
  // rst_n is first sampled high, at which the walker may still present one
  // from before its own reset.
  always begin
    logic in_reset;

    @(posedge clk);
    #(drive_delay);

    in_reset   = reset_seen[2];
    reset_seen = {reset_seen[1:0], !rst_n};

    if (in_reset) begin
      responses.delete();
      presenting    = 1'b0;
      mmu_req_ready = 1'b0;
      mmu_rsp_valid = 1'b0;
    end else begin

      // request side
      mmu_req_ready = (random_range(random_state, 0, 999) < ready_permille);
      if (mmu_req_valid && mmu_req_ready) begin
        responses.push_back(translate(mmu_req_id, mmu_req_vaddr));
        requests = requests + 1;
        request_edge.push_back(cycle + 1);
        request_id.push_back(mmu_req_id);
        request_vaddr.push_back(mmu_req_vaddr);
      end

      // response side, oldest due first
      if (!presenting && !hold && responses.size() > 0) begin
        int pick;
        pick = -1;
        for (int entry = 0; entry < responses.size(); entry++) begin
          if (responses[entry].due <= cycle && (pick < 0 || responses[entry].due < responses[pick].due)) begin
            pick = entry;
          end
        end
        if (pick >= 0) begin
          active = responses[pick];
          responses.delete(pick);
          presenting = 1'b1;
        end
      end

      if (presenting) begin
        mmu_rsp_valid = 1'b1;
        mmu_rsp_id    = active.id;
        mmu_rsp_paddr = active.paddr;
        mmu_rsp_fault = active.fault;
        if (mmu_rsp_ready) begin
          presenting = 1'b0;
          answered   = answered + 1;
          answer_edge.push_back(cycle + 1);
        end
      end else if (stray_on) begin
        mmu_rsp_valid = 1'b1;
        mmu_rsp_id    = stray_id;
        mmu_rsp_paddr = stray_paddr;
        mmu_rsp_fault = stray_fault;
        if (mmu_rsp_ready) begin
          strays = strays + 1;
        end
      end else begin
        mmu_rsp_valid = 1'b0;
      end
    end
  end

endmodule
