// SLVT share, bad case: 3 of 10 cells SLVT

module slvt_over_limit (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);

  wire n1, n2, n3, n4, n5, n6, q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf_1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_buf_2 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n6), .QN(q));
  INVx1_ASAP7_75t_L u_inv_4 (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  TAPCELL_ASAP7_75t_R u_tap_2 ();
  BUFx2_ASAP7_75t_L u_buf_3 (.A(a), .Y());
  BUFx2_ASAP7_75t_L u_buf_4 (.A(b), .Y());

endmodule
