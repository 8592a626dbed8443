// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a stitched netlist
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // SCAN_DUT names the level and SCAN_PORTS its scan_in width. Each chain
  // length comes as +length<N>=<flops>, a chain without one is not tested.
  localparam int PORTS        = `SCAN_PORTS;
  localparam int PATTERN_BITS = 160;
  localparam int MAX_CYCLES   = 20000;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // shift clock of 100 MHz
  always #5.0 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Functional inputs float, so a chain that depends on one shows X.
  `SCAN_DUT dut (
    .clk      (clk),
`ifdef SCAN_REGISTER_CLOCK
    .clk_reg  (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Pattern and capture
  // ==========================================================================
  int   length [PORTS];
  logic sent [PORTS][$];
  logic seen [PORTS][$];
  logic [31:0] state [PORTS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Inputs change and outputs are sampled at the falling edge. The sample
  // after rising edge k holds the bit sent before edge k - length + 1.
  task automatic shift(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < PORTS; chain++) begin
        if (cycle > 0) begin
          seen[chain].push_back(scan_out[chain]);
        end
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(scan_in[chain]);
      end
    end
  endtask

  // Delay (in cycles) and polarity at which the output repeats the input
  // over a whole window of bits, or -1.
  function automatic int delay_of(int chain, int first, output bit inverted);
    for (int delay = 0; delay <= first; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int bit_index = first; bit_index < seen[chain].size() && match; bit_index++) begin
          match = seen[chain][bit_index] === (sent[chain][bit_index - delay] ^ flip[0]);
        end
        if (match) begin
          inverted = flip[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int longest;
    int tested;
    int failures;

    longest = 0;
    tested = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      length[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      if (length[chain] > 0) begin
        tested++;
        longest = (length[chain] > longest) ? length[chain] : longest;
      end
    end
    if (tested == 0 || longest + PATTERN_BITS > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: no chain lengths given, or a chain longer than %0d", MAX_CYCLES);
    end

    shift(longest + PATTERN_BITS + 1);

    // ------------------------------------------------------------ compare
    failures = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      int  first;
      int  unknown;
      int  wrong;
      int  delay;
      bit  inverted;

      if (length[chain] == 0) begin
        continue;
      end
      first = length[chain] - 1;
      unknown = 0;
      wrong = 0;
      inverted = seen[chain][first] !== sent[chain][0];
      for (int index = first; index < seen[chain].size(); index++) begin
        if ($isunknown(seen[chain][index])) begin
          unknown++;
        end else if (seen[chain][index] !== (sent[chain][index - first] ^ inverted)) begin
          wrong++;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("scan: chain %0d passes %0d bits through %0d flops%s", chain,
                 seen[chain].size() - first, length[chain], inverted ? ", inverted" : "");
      end else begin
        delay = delay_of(chain, longest, inverted);
        $error("scan: chain %0d of %0d flops gives %0d unknown and %0d wrong bits of %0d; %s",
               chain, length[chain], unknown, wrong, seen[chain].size() - first,
               delay < 0 ? "the pattern never comes out"
                         : $sformatf("the pattern comes out after %0d flops", delay + 1));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops", tested, longest);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, tested);
    end
    $finish;
  end

endmodule
