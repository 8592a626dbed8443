// ============================================================================
// dcw_bank_port_arb_eco.sv : port arbiter ECO logic on the routed bank
// ============================================================================
// The ports are nets of the routed base bank. Register outputs come as QN,
// so the entry states and the bank reset arrive inverted.
module dcw_bank_port_arb_eco (
  input  logic        clk,
  input  logic        reset,
  input  logic        fill_request,
  input  logic        port_busy,
  input  logic [11:0] entry_state_n,
  input  logic        allocate,
  input  logic [3:0]  freed_refused,
  output logic        fill_wins
);

  // ------------------------------------------------------------ free entries
  logic [3:0] entry_free;
  logic       none_free;
  logic       one_free;
  logic       refused;

  for (genvar e = 0; e < 4; e++) begin : gen_free
    assign entry_free[e] = &entry_state_n[3*e +: 3];
  end

  assign none_free = (entry_free == 4'b0000);
  assign one_free  = (entry_free == 4'b0001) || (entry_free == 4'b0010)
                  || (entry_free == 4'b0100) || (entry_free == 4'b1000);
  assign refused   = |freed_refused;

  // ------------------------------------------------------------ winner
  // The S8 allocation takes the first free entry, so no entry is left free
  // when none was, or when one was and S8 allocates. The allocation arrives
  // last on the loop and passes a single gate.
  logic [2:0] age;
  logic       ready;
  logic       early_win;
  logic       last_entry;

  assign ready      = fill_request & ~port_busy;
  assign early_win  = ready & (age[2] | (~refused & none_free));
  assign last_entry = ready & ~refused & one_free;
  assign fill_wins  = early_win | (last_entry & allocate);

  // ------------------------------------------------------------ fill age
  always_ff @(posedge clk) begin
    if (reset || !fill_request || fill_wins) begin
      age <= '0;
    end else if (!port_busy) begin
      age <= age + 3'd1;
    end
  end

endmodule
