// Bad input for scripts/report_vt.py: three of five logic cells are SLVT, so the report must fail
module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_R u_out (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
