// ============================================================================
// dcw_walker_lanes.sv : lane register and its skid
// ============================================================================
module dcw_walker_lanes
  import dcw_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // sum stage
  input  logic                     sum_valid,
  input  logic [LANES-1:0]         sum_mask,
  input  logic [LANES*DADDR_W-1:0] sum_addr,
  input  logic [LANES*2-1:0]       sum_status,
  input  logic [ID_W-1:0]          sum_id,
  input  logic [OWNER_W-1:0]       sum_owner,
  input  logic [GEN_W-1:0]         sum_gen,
  output logic                     advance,
  output logic                     empty,

  // request crossbar
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES*DADDR_W-1:0] lane_addr,
  output logic [LANES*2-1:0]       lane_status,
  output logic [ID_W-1:0]          lane_id,
  output logic [OWNER_W-1:0]       lane_owner,
  output logic [GEN_W-1:0]         lane_gen,
  input  logic [LANES-1:0]         lane_grant
);

  logic                     skid_valid;
  logic [LANES-1:0]         skid_mask;
  logic [LANES*DADDR_W-1:0] skid_addr;
  logic [LANES*2-1:0]       skid_status;
  logic [ID_W-1:0]          skid_id;
  logic [OWNER_W-1:0]       skid_owner;
  logic [GEN_W-1:0]         skid_gen;

  logic                     incoming;
  logic                     lanes_done;
  logic                     lane_load;

  // ------------------------------------------------------------ flow control
  // The stages behind stall only on the skid flag, a flop. The late
  // lane_grant reaches nothing but the lane register's own load and valid
  // bits.
  assign advance    = !skid_valid;
  assign incoming   = sum_valid & (|sum_mask) & !skid_valid;
  assign lanes_done = &(~lane_valid | lane_grant);
  assign lane_load  = lanes_done & (skid_valid | incoming);
  assign empty      = !(|lane_valid) & !skid_valid;

  // ------------------------------------------------------------ lane register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else if (lanes_done) begin
      lane_valid <= skid_valid ? skid_mask : (incoming ? sum_mask : '0);
    end else begin
      lane_valid <= lane_valid & ~lane_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_status <= '0;
      lane_id     <= '0;
      lane_owner  <= '0;
      lane_gen    <= '0;
    end else if (lane_load) begin
      lane_status <= skid_valid ? skid_status : sum_status;
      lane_id     <= skid_valid ? skid_id     : sum_id;
      lane_owner  <= skid_valid ? skid_owner  : sum_owner;
      lane_gen    <= skid_valid ? skid_gen    : sum_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_addr <= skid_valid ? skid_addr : sum_addr;
    end
  end

  // ------------------------------------------------------------ skid register
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !lanes_done;
    end else begin
      skid_valid <= incoming & !lanes_done;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming) begin
      skid_mask   <= sum_mask;
      skid_addr   <= sum_addr;
      skid_status <= sum_status;
      skid_id     <= sum_id;
      skid_owner  <= sum_owner;
      skid_gen    <= sum_gen;
    end
  end

endmodule
