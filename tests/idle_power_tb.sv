// ============================================================================
// idle_power_tb.sv : workload run with a dump for power
// ============================================================================
`timescale 1ns/1ps
module idle_power_tb;

  dcw_tb bench ();

  // ==========================================================================
  // Dump span
  // ==========================================================================
  // The span comes as +dump_from_ns and +dump_to_ns and holds both power
  // windows. Only the nets of each level are dumped, not the pins inside
  // the cell models, and the timer gives every net's value to its pins.
  real   dump_from_ns = 0.0;
  real   dump_to_ns   = 0.0;
  string dump_path    = "idle_power.vcd";
  logic  dumping      = 1'b0;

  initial begin
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    void'($value$plusargs("dump=%s", dump_path));
    if (dump_to_ns <= dump_from_ns) begin
      $display("idle_power_tb: no dump span, +dump_from_ns %0.1f +dump_to_ns %0.1f", dump_from_ns, dump_to_ns);
    end else begin
      #(dump_from_ns);
      $dumpfile(dump_path);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.u_walker);
      $dumpvars(1, bench.dut.u_bank0);
      $dumpvars(1, bench.dut.u_bank1);
      $dumpvars(1, bench.dut.u_bank2);
      $dumpvars(1, bench.dut.u_bank3);
      dumping = 1'b1;
      $display("FIGURE dump_start_ns %0.1f", $realtime);
      #(dump_to_ns - dump_from_ns);
      $dumpoff;
      $dumpflush;
      dumping = 1'b0;
      $display("FIGURE dump_end_ns %0.1f", $realtime);
    end
  end

  // The run can finish inside the span, and the dump then ends with it.
  final begin
    if (dumping) begin
      $display("FIGURE dump_end_ns %0.1f", $realtime);
    end
  end

endmodule
