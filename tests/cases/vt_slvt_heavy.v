// ============================================================================
// vt_slvt_heavy.v : small netlist with 4 SLVT cells of 10
// ============================================================================
module vt_slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL    u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL    u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL    u_inv1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L     u_buf1 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L     u_inv2 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R     u_buf2 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R     u_inv3 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R     u_buf3 (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_R  u_flop (.CLK(clk), .D(n9), .QN(y));
  TAPCELL_ASAP7_75t_R   u_tap ();
endmodule
