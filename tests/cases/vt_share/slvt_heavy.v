// ============================================================================
// slvt_heavy.v
// Netlist with two SLVT cells in five
// ============================================================================

module stage (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;

  INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule

module slvt_heavy (a, clk, y);
  input a;
  input clk;
  output y;
  wire middle;
  wire [1:0] unused;

  stage u_first (.a(a), .clk(clk), .y(middle));
  stage u_second (.a(middle), .clk(clk), .y(unused[0]));
  BUFx2_ASAP7_75t_R u_out (.A(unused[0]), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
