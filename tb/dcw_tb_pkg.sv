// ============================================================================
// dcw_tb_pkg.sv : testbench types, address rules and line data
// ============================================================================
`timescale 1ns/1ps
package dcw_tb_pkg;

  import dcw_pkg::*;

  // ------------------------------------------------------------ timing rules
  localparam int HIT_LATENCY       = 11;  // acceptance to desc_ret, no stall
  localparam int LATENCY_LIMIT     = 12;
  localparam int GRANT_TO_RETURN   = 6;   // S5 grant to desc_ret
  localparam int FIRST_GRANT       = 5;   // acceptance to the earliest S5 cycle
  localparam int FILL_STALL_MAX    = 2;   // input slots that one fill takes
  localparam int ANSWER_WAIT_MAX   = 250; // three merged misses among full hit lanes
  localparam int CORE_RESET_SETTLE = 6;   // clk cycles before outputs must show reset
  localparam int REG_RESET_SETTLE  = 3;   // clk_reg cycles likewise
  localparam int WAYS              = 4;
  localparam int BANK_SETS         = 32;

  // ------------------------------------------------------------ codes
  localparam logic [3:0] TYPE_DESCRIPTOR = 4'd1;

  // ------------------------------------------------------------ request
  typedef struct packed {
    logic             bind_point;
    logic [2:0]       set;
    logic [3:0]       binding;
    logic [3:0]       mask;
    logic [3:0][15:0] index;
  } request_t;

  // The walk-vector fields compare one lane with an expectation read from a
  // file, on top of the scoreboard's own computation.
  typedef struct packed {
    request_t    req;
    int          gap;
    int          tag;
    logic        check;
    logic [1:0]  check_lane;
    logic [1:0]  check_status;
    logic [45:0] check_daddr;
  } seq_item_t;

  // ------------------------------------------------------------ model state
  typedef struct packed {
    logic [1:0]  state;
    logic [45:0] pbase;
    logic [43:0] vbase;
    logic [3:0]  gen;
  } pointer_t;

  typedef struct packed {
    logic [3:0][1:0]  status;
    logic [3:0][45:0] daddr;
    logic [3:0]       owner;
    logic [3:0]       gen;
  } view_t;

  // ------------------------------------------------------------ failures
  int unsigned fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ------------------------------------------------------------ lane rules
  function automatic logic [1:0] lane_status(logic [1:0] state, logic [63:0] word,
                                             logic [15:0] index);
    if (state != PTR_BOUND) begin
      return STATUS_NO_SET;
    end
    if (word[63:60] == 4'd0) begin
      return STATUS_UNBOUND;
    end
    if ({4'd0, index} >= {8'd0, word[59:48]}) begin
      return STATUS_RANGE;
    end
    return STATUS_OK;
  endfunction

  // Descriptor address in 32-byte units, modulo 2^46.
  function automatic logic [45:0] lane_daddr(logic [45:0] pbase, logic [63:0] word,
                                             logic [15:0] index);
    logic [45:0] offset_units;
    logic [45:0] stride_units;
    offset_units = {19'd0, word[31:5]};
    stride_units = {35'd0, word[47:37]};
    return pbase + offset_units + {30'd0, index} * stride_units;
  endfunction

  // ------------------------------------------------------------ address fields
  function automatic logic [1:0] bank_of(logic [45:0] daddr);
    return daddr[2:1];
  endfunction

  function automatic logic [4:0] set_of(logic [45:0] daddr);
    return daddr[7:3];
  endfunction

  function automatic logic [44:0] line_of(logic [45:0] daddr);
    return daddr[45:1];
  endfunction

  // {line, owner, gen} names one cache entry.
  function automatic longint tuple_of(logic [45:0] daddr, logic [3:0] owner, logic [3:0] gen);
    return longint'({11'd0, daddr[45:1], owner, gen});
  endfunction

  function automatic int tuple_bank(longint tuple);
    return int'(tuple[9:8]);
  endfunction

  function automatic int tuple_set(longint tuple);
    return int'(tuple[14:10]);
  endfunction

  // ------------------------------------------------------------ line data
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(logic [44:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix64({16'h5D3C, line, 3'(word)});
    end
    return data;
  endfunction

  // Descriptor 0 of a line is bits 255:0 of the fill, descriptor 1 bits 511:256.
  function automatic logic [255:0] descriptor_data(logic [45:0] daddr);
    logic [511:0] line;
    line = line_data(daddr[45:1]);
    return daddr[0] ? line[511:256] : line[255:0];
  endfunction

  // ------------------------------------------------------------ register map
  function automatic logic [11:0] ptr_lo_addr(int pointer);
    return REG_PTR_BASE + 12'(2 * pointer);
  endfunction

  function automatic logic [11:0] ptr_hi_addr(int pointer);
    return REG_PTR_BASE + 12'(2 * pointer + 1);
  endfunction

  function automatic logic [11:0] layout_addr(int bind_point, int set, int binding, int half);
    return REG_LAYOUT | {3'd0, 1'(bind_point), 3'(set), 4'(binding), 1'(half)};
  endfunction

  // ------------------------------------------------------------ random numbers
  // Own generator, so that every run repeats from its seed alone.
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return mix64(state);
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    logic [63:0] value;
    value = next_random(state);
    if (high <= low) begin
      return low;
    end
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic logic [63:0] seed_state(int seed, int stream);
    logic [63:0] state;
    state = mix64({32'(seed), 32'(stream)});
    if (state == 64'd0) begin
      state = 64'h1;
    end
    return state;
  endfunction

endpackage
