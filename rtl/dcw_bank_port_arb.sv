// ============================================================================
// dcw_bank_port_arb.sv : fill or lookup winner of the bank port
// ============================================================================
module dcw_bank_port_arb (
  input  logic fill_request,
  input  logic port_busy,
  output logic fill_wins
);

  // A waiting fill always takes the next two input slots. The port is busy
  // only in the cycle after a fill has won, when its second slot is held.
  assign fill_wins = fill_request & ~port_busy;

endmodule
