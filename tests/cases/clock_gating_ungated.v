// Clock-gating case with flops taken off their gate

module vardar_ddnp(clk, fab_clk, scan_en, enable, d, q, bm_in, bm_out);
  input clk;
  input fab_clk;
  input scan_en;
  input enable;
  input [9:0] d;
  output [9:0] q;
  input [1:0] bm_in;
  output [1:0] bm_out;
  wire clk_buffered;
  wire gated_clk;
  wire stage1_q;
  wire [9:0] qn;

  BUFx4_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R \u_lane.u_gate.u_icg  (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_R \u_lane.acc[0]$_DFF_P_  (.CLK(gated_clk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[1]$_DFF_P_  (.CLK(gated_clk), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[2]$_DFF_P_  (.CLK(gated_clk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[3]$_DFF_P_  (.CLK(gated_clk), .D(d[3]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[4]$_DFF_P_  (.CLK(gated_clk), .D(d[4]), .QN(qn[4]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[5]$_DFF_P_  (.CLK(gated_clk), .D(d[5]), .QN(qn[5]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[6]$_DFF_P_  (.CLK(gated_clk), .D(d[6]), .QN(qn[6]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[7]$_DFF_P_  (.CLK(clk_buffered), .D(d[7]), .QN(qn[7]));
  DFFHQNx1_ASAP7_75t_R \u_lane.acc[8]$_DFF_P_  (.CLK(clk_buffered), .D(d[8]), .QN(qn[8]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.state$_DFF_P_  (.CLK(clk), .D(d[9]), .QN(qn[9]));
  assign q = qn;

  DFFHQNx1_ASAP7_75t_R \u_passthrough.stage1[0]$_DFF_P_  (.CLK(fab_clk), .D(bm_in[0]), .QN(stage1_q));
  DFFHQNx1_ASAP7_75t_R \u_passthrough.stage2[0]$_DFF_P_  (.CLK(fab_clk), .D(stage1_q), .QN(bm_out[0]));
  assign bm_out[1] = bm_in[1];
endmodule
