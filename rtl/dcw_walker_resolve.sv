// ============================================================================
// dcw_walker_resolve.sv : select, check and sum stages
// ============================================================================
module dcw_walker_resolve
  import dcw_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,
  input  logic                     select_load,

  // request register and the pointer it selects
  input  logic                     request_valid,
  input  logic [ID_W-1:0]          request_id,
  input  logic                     request_bind,
  input  logic [2:0]               request_set,
  input  logic [3:0]               request_binding,
  input  logic [LANES-1:0]         request_mask,
  input  logic [LANES*INDEX_W-1:0] request_index,
  input  logic [DADDR_W-1:0]       pointer_pbase,
  input  logic [GEN_W-1:0]         pointer_gen,
  input  logic [1:0]               pointer_state,

  // select stage and layout SRAM
  output logic                     select_valid,
  output logic                     select_bind,
  output logic [2:0]               select_set,
  output logic [3:0]               select_binding,
  input  logic [LAYOUT_W-1:0]      word_bind0,
  input  logic [LAYOUT_W-1:0]      word_bind1,

  // check stage
  output logic                     check_valid,

  // sum stage
  output logic                     sum_valid,
  output logic [LANES-1:0]         sum_mask,
  output logic [LANES*DADDR_W-1:0] sum_addr,
  output logic [LANES*2-1:0]       sum_status,
  output logic [ID_W-1:0]          sum_id,
  output logic [OWNER_W-1:0]       sum_owner,
  output logic [GEN_W-1:0]         sum_gen
);

  localparam int OFFSET_W = 32 - 5;
  localparam int STRIDE_W = 16 - 5;
  localparam int COUNT_W  = 12;
  localparam int TYPE_W   = 4;

  logic [ID_W-1:0]          select_id;
  logic [LANES-1:0]         select_mask;
  logic [LANES*INDEX_W-1:0] select_index;
  logic [DADDR_W-1:0]       select_pbase;
  logic [GEN_W-1:0]         select_gen;
  logic [1:0]               select_state;
  logic [LAYOUT_W-1:0]      word;
  logic [9:0]               unused_word_bits;

  logic [ID_W-1:0]          check_id;
  logic [OWNER_W-1:0]       check_owner;
  logic [LANES-1:0]         check_mask;
  logic [LANES*INDEX_W-1:0] check_index;
  logic [DADDR_W-1:0]       check_pbase;
  logic [GEN_W-1:0]         check_gen;
  logic [1:0]               check_state;
  logic [OFFSET_W-1:0]      check_offset;
  logic [STRIDE_W-1:0]      check_stride;
  logic [COUNT_W-1:0]       check_count;
  logic [TYPE_W-1:0]        check_type;
  logic [LANES*2-1:0]       check_status;
  logic [DADDR_W-1:0]       check_base;
  logic                     check_load;

  logic [DADDR_W-1:0]       sum_base;

  // ------------------------------------------------------------ select stage
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= request_valid & select_load;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && select_load) begin
      select_id      <= request_id;
      select_bind    <= request_bind;
      select_set     <= request_set;
      select_binding <= request_binding;
      select_mask    <= request_mask;
      select_index   <= request_index;
      select_pbase   <= pointer_pbase;
      select_gen     <= pointer_gen;
      select_state   <= pointer_state;
    end
  end

  // ------------------------------------------------------------ check stage
  assign word = select_bind ? word_bind1 : word_bind0;

  // Offset and stride are whole descriptors, so their byte bits are dropped.
  assign unused_word_bits = {word[LAYOUT_STRIDE_LSB +: 5], word[LAYOUT_OFFSET_LSB +: 5]};

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && select_valid) begin
      check_id     <= select_id;
      check_owner  <= {select_bind, select_set};
      check_mask   <= select_mask;
      check_index  <= select_index;
      check_pbase  <= select_pbase;
      check_gen    <= select_gen;
      check_state  <= select_state;
      check_offset <= word[LAYOUT_OFFSET_LSB+5 +: OFFSET_W];
      check_stride <= word[LAYOUT_STRIDE_LSB+5 +: STRIDE_W];
      check_count  <= word[LAYOUT_COUNT_LSB +: COUNT_W];
      check_type   <= word[LAYOUT_TYPE_LSB +: TYPE_W];
    end
  end

  // pointer state, then type, then count
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (check_state != PTR_BOUND) begin
        check_status[2*lane +: 2] = STATUS_NO_SET;
      end else if (check_type == '0) begin
        check_status[2*lane +: 2] = STATUS_UNBOUND;
      end else if (check_index[INDEX_W*lane +: INDEX_W] >= INDEX_W'(check_count)) begin
        check_status[2*lane +: 2] = STATUS_RANGE;
      end else begin
        check_status[2*lane +: 2] = STATUS_OK;
      end
    end
  end

  // set base plus binding offset
  assign check_base = check_pbase + DADDR_W'(check_offset);
  assign check_load = advance & check_valid;

  // ------------------------------------------------------------ sum stage
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      sum_id     <= check_id;
      sum_owner  <= check_owner;
      sum_mask   <= check_mask;
      sum_gen    <= check_gen;
      sum_status <= check_status;
      sum_base   <= check_base;
    end
  end

  // index times stride, one unit per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dcw_walker_lane_address u_address (
      .clk     (clk),
      .load    (check_load),
      .index   (check_index[INDEX_W*lane +: INDEX_W]),
      .stride  (check_stride),
      .base    (sum_base),
      .address (sum_addr[DADDR_W*lane +: DADDR_W])
    );
  end

endmodule
