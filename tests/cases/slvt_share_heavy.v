module slvt_share_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  NAND2xp33_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_R g4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_R g6 (.A(n5), .B(b), .Y(n6));
  OR2x2_ASAP7_75t_L g7 (.A(n6), .B(a), .Y(n7));
  INVx1_ASAP7_75t_L g8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L g9 (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n9), .QN(y));
  TAPCELL_ASAP7_75t_L tap1 ();
endmodule
