// Four of ten cells on SLVT, above the quarter allowed
module pinner_oht (core_clk, a, b, y, q);
  input core_clk;
  input a;
  input b;
  output y;
  output q;
  wire n1, n2, n3, n4, n5, n6, n7, n8;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_L g7 (.A(n6), .B(a), .Y(n7));
  OR2x2_ASAP7_75t_L g8 (.A(n7), .B(b), .Y(n8));
  BUFx2_ASAP7_75t_R g9 (.A(n8), .Y(y));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(core_clk), .D(n8), .QN(q));
  FILLER_ASAP7_75t_SL fill1 ();
  FILLER_ASAP7_75t_SL fill2 ();
endmodule
