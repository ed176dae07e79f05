// Threshold-voltage case with too many SLVT cells

module vardar_ddnp(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire [5:0] n;

  NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n[0]));
  NOR2xp33_ASAP7_75t_SL g1 (.A(b), .B(c), .Y(n[1]));
  XOR2xp5_ASAP7_75t_SL g2 (.A(n[0]), .B(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L g3 (.A(n[2]), .Y(n[3]));
  AND2x2_ASAP7_75t_R g4 (.A(n[3]), .B(a), .Y(n[4]));
  BUFx2_ASAP7_75t_R g5 (.A(n[4]), .Y(n[5]));
  DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk), .D(n[5]), .QN(y));
endmodule
