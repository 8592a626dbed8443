// ============================================================================
// dcw_bank.sv : one descriptor cache bank partition
// ============================================================================
module dcw_bank
  import dcw_pkg::*;
#(
  parameter int FB_ENTRIES = 3
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wake,

  // lookups from the request crossbar
  input  logic                  lookup_valid,
  input  logic [LOOKUP_W-1:0]   lookup_addr,
  input  logic [1:0]            lookup_lane,
  input  logic [ID_W-1:0]       lookup_id,
  input  logic [OWNER_W-1:0]    lookup_owner,
  input  logic [GEN_W-1:0]      lookup_gen,
  output logic                  lookup_ready,
  output logic                  lookup_busy,

  // fills from the L2 distribution
  input  logic                  fill_valid,
  input  logic [1:0]            fill_entry,
  input  logic [LINE_BITS-1:0]  fill_data,

  // misses to the L2 arbiter
  output logic                  miss_valid,
  output logic [MISS_W-1:0]     miss_addr,
  output logic [1:0]            miss_entry,
  input  logic                  miss_grant,

  // returns to the return crossbar
  output logic                  ret_valid,
  output logic                  ret_answer,
  output logic [1:0]            ret_lane,
  output logic [ID_W-1:0]       ret_id,
  output logic [DESC_W-1:0]     ret_data,
  input  logic                  ret_grant,
  output logic                  ret_late,

  // flash clear
  input  logic                  flush,

  // scan
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

endmodule
