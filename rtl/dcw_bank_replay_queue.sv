// ============================================================================
// dcw_bank_replay_queue.sv : lookups waiting for a fill-buffer resource
// ============================================================================
module dcw_bank_replay_queue #(
  parameter int WIDTH = 60
)(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             progress,
  input  logic             pop,

  output logic             not_empty,
  output logic             next_not_empty,
  output logic [WIDTH-1:0] head_word,
  output logic             head_ready
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] slot_word [DEPTH];
  logic [DEPTH-1:0] slot_ready;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic [2:0]       count_next;

  // ------------------------------------------------------------ pointers
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------ slots
  // A queued lookup is replayed only after a resource has freed since it
  // failed. A lookup that fails in the same cycle as a freeing event counts
  // as having seen it, because its own S8 compare could not.
  for (genvar k = 0; k < DEPTH; k++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (push && write_ptr == 2'(k)) begin
        slot_word[k] <= push_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ready[k] <= 1'b0;
      end else if (progress) begin
        slot_ready[k] <= 1'b1;
      end else if (push && write_ptr == 2'(k)) begin
        slot_ready[k] <= 1'b0;
      end
    end
  end

  assign not_empty      = (count != 3'd0);
  assign next_not_empty = (count_next != 3'd0);
  assign head_word      = slot_word[read_ptr];
  assign head_ready     = slot_ready[read_ptr];

endmodule
