// ============================================================================
// dcw_bank_index_fifo.sv : small queue of fill-buffer entry numbers
// ============================================================================
module dcw_bank_index_fifo #(
  parameter int DEPTH = 3
)(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       push,
  input  logic [1:0] push_index,
  input  logic       pop,
  output logic       not_empty,
  output logic [1:0] head
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;
  logic [1:0]         slot [DEPTH];

  // ------------------------------------------------------------ fill level
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // ------------------------------------------------------------ shift on pop
  for (genvar k = 0; k < DEPTH; k++) begin : gen_slot
    logic       write_here;
    logic [1:0] shifted;

    if (k == DEPTH - 1) begin : gen_last
      assign shifted = slot[k];
    end else begin : gen_inner
      assign shifted = slot[k+1];
    end

    always_comb begin
      if (pop) begin
        write_here = push && (count == COUNT_W'(k + 1));
      end else begin
        write_here = push && (count == COUNT_W'(k));
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        slot[k] <= push_index;
      end else if (pop) begin
        slot[k] <= shifted;
      end
    end
  end

  assign not_empty = (count != '0);
  assign head      = slot[0];

endmodule
