// ============================================================================
// dcw_tb_sequencer.sv : shader sequencer request driver
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_sequencer
  import dcw_pkg::*;
  import dcw_tb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  real                      drive_delay,

  output logic                     seq_req_valid,
  input  logic                     seq_req_ready,
  output logic [ID_W-1:0]          seq_req_id,
  output logic                     seq_req_bind,
  output logic [2:0]               seq_req_set,
  output logic [3:0]               seq_req_binding,
  output logic [LANES-1:0]         seq_req_mask,
  output logic [LANES*INDEX_W-1:0] seq_req_index,

  input  logic [63:0]              id_busy,
  output seq_item_t                current
);

  seq_item_t   items[$];
  logic        presenting  = 1'b0;
  int          gap_left    = -1;
  logic [5:0]  next_id     = 6'd0;
  longint      accepted    = 0;
  int          bubble_permille = 0;
  logic [63:0] random_state = 64'h1234_5678_9ABC_DEF1;

  initial begin
    seq_req_valid   = 1'b0;
    seq_req_id      = '0;
    seq_req_bind    = 1'b0;
    seq_req_set     = '0;
    seq_req_binding = '0;
    seq_req_mask    = '0;
    seq_req_index   = '0;
    current         = '0;
  end

  // ------------------------------------------------------------ test interface
  task automatic push(seq_item_t item);
    items.push_back(item);
  endtask

  function automatic void discard();
    items.delete();
  endfunction

  function automatic int queued();
    return items.size() + (presenting ? 1 : 0);
  endfunction

  function automatic int queued_for(int bind_point, int set, int binding);
    int count;
    count = 0;
    foreach (items[entry]) begin
      if (items[entry].req.bind_point == 1'(bind_point) && items[entry].req.set == 3'(set) &&
          items[entry].req.binding == 4'(binding)) begin
        count++;
      end
    end
    if (presenting && current.req.bind_point == 1'(bind_point) && current.req.set == 3'(set) &&
        current.req.binding == 4'(binding)) begin
      count++;
    end
    return count;
  endfunction

  function automatic void reseed(int seed);
    random_state = seed_state(seed, 1);
  endfunction

  // Round robin over free ids, so that every id bit toggles.
  function automatic logic pick_id(output logic [5:0] id);
    for (int step = 0; step < 64; step++) begin
      logic [5:0] candidate;
      candidate = next_id + 6'(step);
      if (!id_busy[candidate]) begin
        id      = candidate;
        next_id = candidate + 6'd1;
        return 1'b1;
      end
    end
    id = '0;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------ driver
  // Inputs change a fraction of a cycle after the edge and ready is read in
  // the same step, so a transfer is known before the edge that makes it.
  always begin
    @(posedge clk);
    #(drive_delay);

    if (!rst_n) begin
      presenting    = 1'b0;
      gap_left      = -1;
      seq_req_valid = 1'b0;
    end else begin
      if (!presenting && items.size() > 0) begin
        if (gap_left < 0) begin
          gap_left = items[0].gap;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else if (bubble_permille > 0 &&
                     random_range(random_state, 0, 999) < bubble_permille) begin
          gap_left = 0;
        end else begin
          logic [5:0] id;
          if (pick_id(id)) begin
            current       = items.pop_front();
            presenting    = 1'b1;
            gap_left      = -1;
            seq_req_id    = id;
          end
        end
      end

      if (presenting) begin
        seq_req_valid   = 1'b1;
        seq_req_bind    = current.req.bind_point;
        seq_req_set     = current.req.set;
        seq_req_binding = current.req.binding;
        seq_req_mask    = current.req.mask;
        seq_req_index   = current.req.index;
        if (seq_req_ready) begin
          presenting  = 1'b0;
          accepted    = accepted + 1;
        end
      end else begin
        seq_req_valid = 1'b0;
      end
    end
  end

endmodule
