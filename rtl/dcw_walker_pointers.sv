// ============================================================================
// dcw_walker_pointers.sv : sixteen set pointers
// ============================================================================
module dcw_walker_pointers
  import dcw_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // request select in cycle 1
  input  logic [OWNER_W-1:0] select_index,
  output logic [DADDR_W-1:0] select_pbase,
  output logic [GEN_W-1:0]   select_gen,
  output logic [1:0]         select_state,

  // register access
  input  logic [OWNER_W-1:0] access_index,
  output logic [VBASE_W-1:0] access_vbase,
  output logic [GEN_W-1:0]   access_gen,
  output logic [1:0]         access_state,

  // rebind, commit and fault
  input  logic               rebind,
  input  logic [VBASE_W-1:0] rebind_vbase,
  input  logic               commit,
  input  logic [DADDR_W-1:0] commit_pbase,
  input  logic               fault
);

  localparam int POINTERS = 1 << OWNER_W;

  logic [VBASE_W-1:0] vbase [POINTERS];
  logic [DADDR_W-1:0] pbase [POINTERS];
  logic [GEN_W-1:0]   gen   [POINTERS];
  logic [1:0]         state [POINTERS];

  // ------------------------------------------------------------ reads
  assign select_pbase = pbase[select_index];
  assign select_gen   = gen[select_index];
  assign select_state = state[select_index];

  assign access_vbase = vbase[access_index];
  assign access_gen   = gen[access_index];
  assign access_state = state[access_index];

  // ------------------------------------------------------------ writes
  // A rebind of a bound or faulted pointer leaves its base, generation and
  // state in use until the commit or fault.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < POINTERS; p++) begin
        vbase[p] <= '0;
        pbase[p] <= '0;
        gen[p]   <= '0;
        state[p] <= PTR_EMPTY;
      end
    end else begin
      for (int p = 0; p < POINTERS; p++) begin
        if (access_index == OWNER_W'(p)) begin
          if (rebind) begin
            vbase[p] <= rebind_vbase;
            if (state[p] == PTR_EMPTY) begin
              state[p] <= PTR_TRANSLATING;
            end
          end
          if (commit) begin
            pbase[p] <= commit_pbase;
            gen[p]   <= gen[p] + GEN_W'(1);
            state[p] <= PTR_BOUND;
          end
          if (fault) begin
            state[p] <= PTR_FAULTED;
          end
        end
      end
    end
  end

endmodule
