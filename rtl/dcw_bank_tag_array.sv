// ============================================================================
// dcw_bank_tag_array.sv : tag SRAMs, valid bits and pseudo-LRU
// ============================================================================
module dcw_bank_tag_array
  import dcw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,

  // S6 read
  input  logic                    read_enable,
  input  logic [SET_W-1:0]        read_set,
  output logic [3:0]              read_valid,
  output logic [4*TAG_WORD_W-1:0] read_word,

  // fill tag write
  input  logic                    write_enable,
  input  logic [SET_W-1:0]        write_set,
  input  logic [TAG_WORD_W-1:0]   write_word,
  output logic [1:0]              victim_way,

  // S8 hit
  input  logic                    hit_enable,
  input  logic [SET_W-1:0]        hit_set,
  input  logic [1:0]              hit_way
);

  localparam int SETS = 1 << SET_W;

  logic [3:0] way_valid [SETS];
  logic [2:0] lru       [SETS];

  // Tree pseudo-LRU. Bit 0 points at the victim pair, bit 1 at the victim
  // among ways 0 and 1, bit 2 at the victim among ways 2 and 3.
  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] touched;
    touched    = bits;
    touched[0] = ~way[1];
    if (way[1]) begin
      touched[2] = ~way[0];
    end else begin
      touched[1] = ~way[0];
    end
    return touched;
  endfunction

  // ------------------------------------------------------------ victim choice
  logic [3:0] write_valid;
  logic [2:0] write_lru;

  assign write_valid = way_valid[write_set];
  assign write_lru   = lru[write_set];

  always_comb begin
    if (!write_valid[0]) begin
      victim_way = 2'd0;
    end else if (!write_valid[1]) begin
      victim_way = 2'd1;
    end else if (!write_valid[2]) begin
      victim_way = 2'd2;
    end else if (!write_valid[3]) begin
      victim_way = 2'd3;
    end else if (write_lru[0]) begin
      victim_way = {1'b1, write_lru[2]};
    end else begin
      victim_way = {1'b0, write_lru[1]};
    end
  end

  // ------------------------------------------------------------ tag SRAMs
  logic [SET_W-1:0] sram_addr;

  assign sram_addr = write_enable ? write_set : read_set;

  for (genvar w = 0; w < 4; w++) begin : gen_way
    logic way_write;

    assign way_write = write_enable && (victim_way == 2'(w));

    dcw_sram_tag u_sram (
      .clk    (clk),
      .enable (read_enable | way_write),
      .write  (way_write),
      .addr   (sram_addr),
      .wdata  (write_word),
      .rdata  (read_word[w*TAG_WORD_W +: TAG_WORD_W])
    );
  end

  assign read_valid = way_valid[read_set];

  // ------------------------------------------------------------ valid and LRU flops
  // A flash clear wins over a tag write in the same cycle, so a line fetched
  // before the clear never becomes valid.
  for (genvar s = 0; s < SETS; s++) begin : gen_set
    logic       write_here;
    logic       hit_here;
    logic [2:0] lru_after_hit;

    assign write_here    = write_enable && (write_set == SET_W'(s));
    assign hit_here      = hit_enable && (hit_set == SET_W'(s));
    assign lru_after_hit = hit_here ? lru_touch(lru[s], hit_way) : lru[s];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        way_valid[s] <= 4'b0;
      end else if (write_here) begin
        way_valid[s][victim_way] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lru[s] <= 3'b0;
      end else if (write_here) begin
        lru[s] <= lru_touch(lru_after_hit, victim_way);
      end else if (hit_here) begin
        lru[s] <= lru_after_hit;
      end
    end
  end

endmodule
