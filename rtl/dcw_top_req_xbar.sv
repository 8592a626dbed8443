// ============================================================================
// dcw_top_req_xbar.sv : request crossbar and bank-conflict arbitration
// ============================================================================
module dcw_top_req_xbar
  import dcw_pkg::*;
(
  // lane register of the walker
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES*DADDR_W-1:0]       lane_addr,
  input  logic [LANES*2-1:0]             lane_status,
  output logic [LANES-1:0]               lane_grant,

  // bank lookup inputs
  input  logic [BANKS-1:0]               lookup_ready,
  output logic [BANKS-1:0]               lookup_valid,
  output logic [BANKS-1:0][LOOKUP_W-1:0] lookup_addr,
  output logic [BANKS-1:0][1:0]          lookup_lane,

  // wakes and error lanes
  output logic [BANKS-1:0]               bank_wanted,
  output logic [LANES-1:0]               error_valid
);

  logic [LANES-1:0]               lane_ok;
  logic [LANES-1:0][BANK_W-1:0]   lane_bank;
  logic [LANES-1:0][LOOKUP_W-1:0] lane_lookup;
  logic [BANKS-1:0][LANES-1:0]    wanted;
  logic [BANKS-1:0][LANES-1:0]    first;
  logic [LANES-1:0]               lane_ready;
  logic [LANES-1:0]               lane_lower;

  // ------------------------------------------------------------ lane decode
  // Address in 32-byte units: tag 45:8, set 7:3, bank 2:1, half 0.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ok[l]     = lane_valid[l] & (lane_status[2*l +: 2] == STATUS_OK);
      error_valid[l] = lane_valid[l] & (lane_status[2*l +: 2] != STATUS_OK);
      lane_bank[l]   = lane_addr[DADDR_W*l + 1 +: BANK_W];
      lane_lookup[l] = {lane_addr[DADDR_W*l + 3 +: TAG_W + SET_W], lane_addr[DADDR_W*l]};
    end
  end

  // ------------------------------------------------------------ lowest lane per bank
  // The one-hot select ignores lookup_ready, so the late ready from a far
  // bank only reaches lookup_valid and lane_grant.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        wanted[b][l] = lane_ok[l] & (lane_bank[l] == BANK_W'(b));
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        first[b][l] = wanted[b][l];
        for (int k = 0; k < l; k++) begin
          first[b][l] = first[b][l] & ~wanted[b][k];
        end
      end
    end
  end

  // ------------------------------------------------------------ grants
  // Built from pairwise bank compares rather than from the multiplexer
  // selects, so the grant back to the walker does not wait for their fanout.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = lookup_ready[lane_bank[l]];
      lane_lower[l] = 1'b0;
      for (int k = 0; k < l; k++) begin
        lane_lower[l] = lane_lower[l] | (lane_ok[k] & (lane_bank[k] == lane_bank[l]));
      end
      lane_grant[l] = error_valid[l] | (lane_ok[l] & lane_ready[l] & ~lane_lower[l]);
    end
  end

  // ------------------------------------------------------------ lookup multiplexers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wanted[b]  = |wanted[b];
      lookup_valid[b] = bank_wanted[b] & lookup_ready[b];
      lookup_lane[b]  = {first[b][3] | first[b][2], first[b][3] | first[b][1]};
      lookup_addr[b]  = '0;
      for (int l = 0; l < LANES; l++) begin
        lookup_addr[b] = lookup_addr[b] | ({LOOKUP_W{first[b][l]}} & lane_lookup[l]);
      end
    end
  end

endmodule
