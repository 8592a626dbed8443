// ============================================================================
// dcw_tb_l2.sv : L2 model with request credits and line fills
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_l2
  import dcw_pkg::*;
  import dcw_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  real                  drive_delay,
  input  longint               cycle,

  input  logic                 l2_req_valid,
  input  logic [3:0]           l2_req_id,
  input  logic [PADDR_W-1:6]   l2_req_addr,
  output logic                 l2_req_credit,
  output logic                 l2_fill_valid,
  output logic [3:0]           l2_fill_id,
  output logic [LINE_BITS-1:0] l2_fill_data
);

  // ------------------------------------------------------------ settings
  int          fill_delay_min    = 8;
  int          fill_delay_max    = 40;
  int          credit_delay_min  = 1;
  int          credit_delay_max  = 60;
  int          long_credit_permille = 100;
  int          long_credit_min   = 300;
  int          long_credit_max   = 1200;
  logic        fill_hold         = 1'b0;
  logic [15:0] fill_release      = '0;    // ids that still fill while fill_hold is set
  logic        credit_hold       = 1'b0;
  int          credit_release    = 0;     // credits that still return while credit_hold is set
  logic [63:0] random_state      = 64'h7E57_C0DE_0000_0003;

  // ------------------------------------------------------------ state
  logic        outstanding [16];
  logic [44:0] outstanding_line [16];
  longint      fill_due [16];
  longint      credit_due[$];
  int          credits        = L2_CREDITS;
  int          fills_pending  = 0;
  longint      requests       = 0;
  longint      fills          = 0;
  int          line_requests [longint];
  logic [3:0]  request_ids[$];
  logic [44:0] request_lines[$];

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id    = '0;
    l2_fill_data  = '0;
    for (int id = 0; id < 16; id++) begin
      outstanding[id]      = 1'b0;
      outstanding_line[id] = '0;
      fill_due[id]         = 0;
    end
  end

  // ------------------------------------------------------------ test interface
  function automatic void reseed(int seed);
    random_state = seed_state(seed, 3);
  endfunction

  function automatic int pending_fills();
    return fills_pending;
  endfunction

  function automatic int pending_credits();
    return credit_due.size();
  endfunction

  function automatic int requests_for(logic [44:0] line);
    return line_requests.exists(longint'(line)) ? line_requests[longint'(line)] : 0;
  endfunction

  // ------------------------------------------------------------ model
  always begin
    @(posedge clk);
    #(drive_delay);

    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        outstanding[id] = 1'b0;
      end
      credit_due.delete();
      fills_pending = 0;
      credits       = L2_CREDITS;
      l2_req_credit = 1'b0;
      l2_fill_valid = 1'b0;
    end else begin

      // request seen in this cycle
      if (l2_req_valid) begin
        longint due;
        if (credits <= 0) begin
          fail($sformatf("L2 request id %0d sent with no credit left", l2_req_id));
        end
        credits = credits - 1;
        if (outstanding[l2_req_id]) begin
          fail($sformatf("L2 request id %0d reused before its fill", l2_req_id));
        end
        if (l2_req_id[3:2] != l2_req_addr[7:6]) begin
          fail($sformatf("L2 request id %0d names bank %0d for a line of bank %0d",
                         l2_req_id, l2_req_id[3:2], l2_req_addr[7:6]));
        end
        outstanding[l2_req_id]      = 1'b1;
        fills_pending++;
        outstanding_line[l2_req_id] = l2_req_addr;
        fill_due[l2_req_id]         = cycle + longint'(random_range(random_state, fill_delay_min, fill_delay_max));
        if (random_range(random_state, 0, 999) < long_credit_permille) begin
          due = cycle + longint'(random_range(random_state, long_credit_min, long_credit_max));
        end else begin
          due = cycle + longint'(random_range(random_state, credit_delay_min, credit_delay_max));
        end
        credit_due.push_back(due);
        requests = requests + 1;
        request_ids.push_back(l2_req_id);
        request_lines.push_back(l2_req_addr);
        if (line_requests.exists(longint'(l2_req_addr))) begin
          line_requests[longint'(l2_req_addr)]++;
        end else begin
          line_requests[longint'(l2_req_addr)] = 1;
        end
      end

      // one fill per cycle, in random order among those due
      l2_fill_valid = 1'b0;
      begin
        int pick;
        int due_count;
        pick      = -1;
        due_count = 0;
        for (int id = 0; id < 16; id++) begin
          if (outstanding[id] && fill_due[id] <= cycle && (!fill_hold || fill_release[id])) begin
            due_count++;
            if (pick < 0 || random_range(random_state, 1, due_count) == 1) begin
              pick = id;
            end
          end
        end
        if (pick >= 0) begin
          l2_fill_valid     = 1'b1;
          l2_fill_id        = 4'(pick);
          l2_fill_data      = line_data(outstanding_line[pick]);
          outstanding[pick] = 1'b0;
          fills             = fills + 1;
          fills_pending--;
        end
      end

      // one credit per cycle
      l2_req_credit = 1'b0;
      if ((!credit_hold || credit_release > 0) && credit_due.size() > 0) begin
        int pick;
        pick = -1;
        for (int entry = 0; entry < credit_due.size(); entry++) begin
          if (credit_due[entry] <= cycle && (pick < 0 || credit_due[entry] < credit_due[pick])) begin
            pick = entry;
          end
        end
        if (pick >= 0) begin
          l2_req_credit = 1'b1;
          credit_due.delete(pick);
          credits = credits + 1;
          if (credit_hold) begin
            credit_release--;
          end
        end
      end
    end
  end

endmodule
