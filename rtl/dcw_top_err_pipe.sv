// ============================================================================
// dcw_top_err_pipe.sv : delay line for error lanes
// ============================================================================
module dcw_top_err_pipe
  import dcw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [LANES-1:0]     in_valid,
  input  logic [LANES*2-1:0]   in_status,
  input  logic [ID_W-1:0]      in_id,

  output logic [LANES-1:0]     out_valid,
  output logic [LANES*2-1:0]   out_status,
  output logic [ID_W-1:0]      out_id,
  output logic                 busy
);

  // Five stages take an error lane from the lane register in cycle 5 to the
  // return registers at the end of cycle 10, the same cycle as a hit.
  localparam int STAGES = 5;

  logic [STAGES-1:0][LANES-1:0]   stage_valid;
  logic [STAGES-1:0][LANES*2-1:0] stage_status;
  logic [STAGES-1:0][ID_W-1:0]    stage_id;

  // ------------------------------------------------------------ valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  // ------------------------------------------------------------ status and id
  // All error lanes that enter in one cycle belong to one request, so one id
  // per stage is enough.
  always_ff @(posedge clk) begin
    if (|in_valid) begin
      stage_status[0] <= in_status;
      stage_id[0]     <= in_id;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (|stage_valid[s-1]) begin
        stage_status[s] <= stage_status[s-1];
        stage_id[s]     <= stage_id[s-1];
      end
    end
  end

  assign out_valid  = stage_valid[STAGES-1];
  assign out_status = stage_status[STAGES-1];
  assign out_id     = stage_id[STAGES-1];
  assign busy       = |stage_valid;

endmodule
