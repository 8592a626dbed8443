// ============================================================================
// dcw_walker_request.sv : sequencer request register and skid
// ============================================================================
module dcw_walker_request
  import dcw_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     rst_n,

  // sequencer port
  input  logic                     seq_req_valid,
  output logic                     seq_req_ready,
  input  logic [ID_W-1:0]          seq_req_id,
  input  logic                     seq_req_bind,
  input  logic [2:0]               seq_req_set,
  input  logic [3:0]               seq_req_binding,
  input  logic [LANES-1:0]         seq_req_mask,
  input  logic [LANES*INDEX_W-1:0] seq_req_index,

  // flow control
  input  logic                     select_load,
  input  logic                     hold_off,
  input  logic                     ans_late,
  output logic                     skid_valid,

  // requests older than a pointer write or a layout store
  input  logic                     mark_set,
  output logic                     marks_pending,

  // request register
  output logic                     request_valid,
  output logic [ID_W-1:0]          request_id,
  output logic                     request_bind,
  output logic [2:0]               request_set,
  output logic [3:0]               request_binding,
  output logic [LANES-1:0]         request_mask,
  output logic [LANES*INDEX_W-1:0] request_index
);

  logic                     skid_mark;
  logic [ID_W-1:0]          skid_id;
  logic                     skid_bind;
  logic [2:0]               skid_set;
  logic [3:0]               skid_binding;
  logic [LANES-1:0]         skid_mask;
  logic [LANES*INDEX_W-1:0] skid_index;
  logic                     request_mark;

  logic                     accept;
  logic                     request_free;
  logic                     request_load;
  logic                     skid_load;
  logic                     request_valid_next;
  logic                     skid_valid_next;
  logic                     request_mark_next;
  logic                     skid_mark_next;
  logic                     ready_next;

  // ------------------------------------------------------------ handshake
  assign accept       = seq_req_valid & seq_req_ready;
  assign request_free = !request_valid | select_load;
  assign request_load = request_free & (skid_valid | accept);
  assign skid_load    = accept & !request_free;

  assign request_valid_next = request_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next    = skid_valid ? !request_free : skid_load;

  // Ready is decided a cycle ahead from the next skid state, so the skid
  // register takes the request accepted while the request register stays
  // full. The port input rst_n is used here so that ready is low in every
  // cycle in which the registered reset holds the pipeline.
  assign ready_next = rst_n & (reset | (!skid_valid_next & !hold_off & !ans_late));

  always_ff @(posedge clk) begin
    seq_req_ready <= ready_next;
  end

  // ------------------------------------------------------------ marks
  // A mark follows every request that was waiting ahead of pointer select
  // when a pointer write or a layout store arrived. The commit and the store
  // wait until no mark is left.
  assign request_mark_next = request_valid_next & (mark_set | (request_free ? (skid_valid & skid_mark) : request_mark));
  assign skid_mark_next    = skid_valid_next & (mark_set | skid_mark);
  assign marks_pending     = request_mark | skid_mark;

  // ------------------------------------------------------------ valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      skid_valid    <= 1'b0;
      request_mark  <= 1'b0;
      skid_mark     <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      skid_valid    <= skid_valid_next;
      request_mark  <= request_mark_next;
      skid_mark     <= skid_mark_next;
    end
  end

  // ------------------------------------------------------------ skid register
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_id      <= seq_req_id;
      skid_bind    <= seq_req_bind;
      skid_set     <= seq_req_set;
      skid_binding <= seq_req_binding;
      skid_mask    <= seq_req_mask;
      skid_index   <= seq_req_index;
    end
  end

  // ------------------------------------------------------------ request register
  always_ff @(posedge clk) begin
    if (request_load) begin
      request_id      <= skid_valid ? skid_id      : seq_req_id;
      request_bind    <= skid_valid ? skid_bind    : seq_req_bind;
      request_set     <= skid_valid ? skid_set     : seq_req_set;
      request_binding <= skid_valid ? skid_binding : seq_req_binding;
      request_mask    <= skid_valid ? skid_mask    : seq_req_mask;
      request_index   <= skid_valid ? skid_index   : seq_req_index;
    end
  end

endmodule
