// ============================================================================
// dcw_bank_pipe.sv : lookup register, S7 and S8 stages, tag compare
// ============================================================================
module dcw_bank_pipe
  import dcw_pkg::*;
#(
  parameter int WORD_W = LOOKUP_W + OWNER_W + GEN_W + 2 + ID_W
)(
  input  logic                    clk,
  input  logic                    rst_n,

  // request crossbar and replay queue
  input  logic                    lookup_valid,
  input  logic [LOOKUP_W-1:0]     lookup_addr,
  input  logic [1:0]              lookup_lane,
  input  logic [ID_W-1:0]         lookup_id,
  input  logic [OWNER_W-1:0]      lookup_owner,
  input  logic [GEN_W-1:0]        lookup_gen,
  input  logic                    replay_issue,
  input  logic [WORD_W-1:0]       replay_word,

  // S6 tag read
  output logic                    read_enable,
  output logic [SET_W-1:0]        read_set,
  input  logic [3:0]              read_valid,
  input  logic [4*TAG_WORD_W-1:0] read_word,

  // S8 result
  output logic                    s8_valid,
  output logic                    s8_hit,
  output logic [1:0]              s8_way,
  output logic [WORD_W-1:0]       s8_word,
  output logic [MISS_W-1:0]       s8_line,
  output logic                    s8_half,
  output logic [OWNER_W-1:0]      s8_owner,
  output logic [GEN_W-1:0]        s8_gen,
  output logic [1:0]              s8_lane,
  output logic [ID_W-1:0]         s8_id,

  // S9 descriptor read
  output logic                    s9_valid,
  output logic                    s9_replay,
  output logic [1:0]              s9_lane,
  output logic [ID_W-1:0]         s9_id,

  // occupancy
  output logic                    s6_valid,
  output logic                    s7_valid,
  output logic                    replay_in_flight
);

  // Word layout: {addr, owner, gen, lane, id}, addr = {tag, set, half}.
  localparam int ID_LSB    = 0;
  localparam int LANE_LSB  = ID_LSB + ID_W;
  localparam int GEN_LSB   = LANE_LSB + 2;
  localparam int OWNER_LSB = GEN_LSB + GEN_W;
  localparam int ADDR_LSB  = OWNER_LSB + OWNER_W;
  localparam int KEY_W     = TAG_W + OWNER_W + GEN_W;

  // ------------------------------------------------------------ lookup register (S6)
  logic              s6_replay;
  logic [WORD_W-1:0] s6_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid  <= 1'b0;
      s6_replay <= 1'b0;
    end else begin
      s6_valid  <= lookup_valid | replay_issue;
      s6_replay <= replay_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_issue) begin
      s6_word <= replay_word;
    end else if (lookup_valid) begin
      s6_word <= {lookup_addr, lookup_owner, lookup_gen, lookup_lane, lookup_id};
    end
  end

  assign read_enable = s6_valid;
  assign read_set    = s6_word[ADDR_LSB+1 +: SET_W];

  // ------------------------------------------------------------ S7
  logic              s7_replay;
  logic [WORD_W-1:0] s7_word;
  logic [3:0]        s7_way_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid  <= 1'b0;
      s7_replay <= 1'b0;
    end else begin
      s7_valid  <= s6_valid;
      s7_replay <= s6_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_word      <= s6_word;
      s7_way_valid <= read_valid;
    end
  end

  // ------------------------------------------------------------ S8 registered tag reads
  logic                    s8_replay;
  logic [3:0]              s8_way_valid;
  logic [4*TAG_WORD_W-1:0] s8_tag_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid  <= 1'b0;
      s8_replay <= 1'b0;
    end else begin
      s8_valid  <= s7_valid;
      s8_replay <= s7_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      s8_word      <= s7_word;
      s8_way_valid <= s7_way_valid;
      s8_tag_word  <= read_word;
    end
  end

  assign s8_line  = s8_word[ADDR_LSB+1 +: MISS_W];
  assign s8_half  = s8_word[ADDR_LSB];
  assign s8_owner = s8_word[OWNER_LSB +: OWNER_W];
  assign s8_gen   = s8_word[GEN_LSB +: GEN_W];
  assign s8_lane  = s8_word[LANE_LSB +: 2];
  assign s8_id    = s8_word[ID_LSB +: ID_W];

  // ------------------------------------------------------------ tag compare
  logic [KEY_W-1:0] s8_key;
  logic [3:0]       way_hit;

  assign s8_key = {s8_line[MISS_W-1:SET_W], s8_owner, s8_gen};

  for (genvar w = 0; w < 4; w++) begin : gen_compare
    assign way_hit[w] = s8_way_valid[w] && (s8_tag_word[w*TAG_WORD_W +: TAG_WORD_W] == s8_key);
  end

  assign s8_hit = s8_valid && (way_hit != 4'b0);
  assign s8_way = {way_hit[2] | way_hit[3], way_hit[1] | way_hit[3]};

  // ------------------------------------------------------------ S9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid  <= 1'b0;
      s9_replay <= 1'b0;
    end else begin
      s9_valid  <= s8_hit;
      s9_replay <= s8_hit && s8_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_hit) begin
      s9_lane <= s8_lane;
      s9_id   <= s8_id;
    end
  end

  assign replay_in_flight = s6_replay | s7_replay | s8_replay | s9_replay;

endmodule
