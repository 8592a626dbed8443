// ============================================================================
// dcw_bank_fill_steps.sv : tag and data write steps of a fill
// ============================================================================
module dcw_bank_fill_steps
  import dcw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [1:0]       start_entry,
  input  logic [SET_W-1:0] hold_set,
  input  logic [1:0]       victim_way,

  output logic             hold_valid,
  output logic [1:0]       hold_entry,
  output logic             tag_valid,
  output logic [1:0]       tag_entry,
  output logic [SET_W-1:0] tag_set,
  output logic             data_valid,
  output logic             data_half,
  output logic [1:0]       data_entry,
  output logic [SET_W-1:0] data_set,
  output logic [1:0]       data_way,
  output logic             done_valid,
  output logic [1:0]       done_entry,
  output logic             active
);

  // ------------------------------------------------------------ step registers
  // A fill that wins in cycle d holds the input in d+1 and d+2, writes its tag
  // in the empty S6 slot of d+2 and its two halves in the empty data SRAM
  // slots of d+4 and d+5. Fills win at most every other cycle, so the low and
  // high steps never hold two fills at once.
  logic             gap_valid;
  logic             low_valid;
  logic             high_valid;
  logic [1:0]       gap_entry;
  logic [1:0]       low_entry;
  logic [1:0]       high_entry;
  logic [SET_W-1:0] gap_set;
  logic [SET_W-1:0] low_set;
  logic [SET_W-1:0] high_set;
  logic [1:0]       gap_way;
  logic [1:0]       low_way;
  logic [1:0]       high_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      tag_valid  <= 1'b0;
      gap_valid  <= 1'b0;
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      hold_valid <= start;
      tag_valid  <= hold_valid;
      gap_valid  <= tag_valid;
      low_valid  <= gap_valid;
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hold_entry <= start_entry;
    end
    if (hold_valid) begin
      tag_entry <= hold_entry;
      tag_set   <= hold_set;
    end
    if (tag_valid) begin
      gap_entry <= tag_entry;
      gap_set   <= tag_set;
      gap_way   <= victim_way;
    end
    if (gap_valid) begin
      low_entry <= gap_entry;
      low_set   <= gap_set;
      low_way   <= gap_way;
    end
    if (low_valid) begin
      high_entry <= low_entry;
      high_set   <= low_set;
      high_way   <= low_way;
    end
  end

  // ------------------------------------------------------------ data writes
  assign data_valid = low_valid | high_valid;
  assign data_half  = high_valid;
  assign data_entry = high_valid ? high_entry : low_entry;
  assign data_set   = high_valid ? high_set : low_set;
  assign data_way   = high_valid ? high_way : low_way;

  assign done_valid = high_valid;
  assign done_entry = high_entry;

  assign active = hold_valid | tag_valid | gap_valid | low_valid | high_valid;

endmodule
