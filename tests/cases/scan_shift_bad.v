module scan_bad (clk, reg_clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input reg_clk;
  input scan_en;
  input test_mode;
  input [4:0] scan_in;
  output [4:0] scan_out;

  wire c0_0_q, c0_1_q, c0_2_q, c0_3_q;
  wire c1_0_q, c1_1_q, c1_2_q, c1_3_q, open_net;
  wire c2_0_q, c2_1_q, c2_2_q, c2_3_q, stray_q;
  wire c3_0_q, c3_1_q, c3_2_q, c3_3_q;
  wire c4_0_q, c4_1_q, c4_2_q, c4_3_q;

  // chain 0 is sound
  SDFHx1_ASAP7_75t_R c0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(c0_0_q));
  SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_0_q), .QN(c0_1_q));
  SDFHx2_ASAP7_75t_SL c0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_1_q), .QN(c0_2_q));
  SDFHx1_ASAP7_75t_R c0_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_2_q), .QN(c0_3_q));
  assign scan_out[0] = c0_3_q;

  // chain 1 is broken: the third flop's scan input is left open
  SDFHx1_ASAP7_75t_R c1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(c1_0_q));
  SDFHx1_ASAP7_75t_R c1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_0_q), .QN(c1_1_q));
  SDFHx1_ASAP7_75t_R c1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(open_net), .QN(c1_2_q));
  SDFHx1_ASAP7_75t_R c1_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_2_q), .QN(c1_3_q));
  assign scan_out[1] = c1_3_q;

  // chain 2 is one too long: a flop without scan sits in the path
  SDFHx1_ASAP7_75t_R c2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c2_0_q));
  SDFHx1_ASAP7_75t_R c2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c2_0_q), .QN(c2_1_q));
  DFFHQNx1_ASAP7_75t_R stray (.CLK(clk), .D(c2_1_q), .QN(stray_q));
  SDFHx1_ASAP7_75t_R c2_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(stray_q), .QN(c2_2_q));
  SDFHx1_ASAP7_75t_R c2_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c2_2_q), .QN(c2_3_q));
  assign scan_out[2] = c2_3_q;

  // chain 3 is one too short: the second flop is passed by
  SDFHx1_ASAP7_75t_R c3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(c3_0_q));
  SDFHx1_ASAP7_75t_R c3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c3_0_q), .QN(c3_1_q));
  SDFHx1_ASAP7_75t_R c3_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c3_0_q), .QN(c3_2_q));
  SDFHx1_ASAP7_75t_R c3_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c3_2_q), .QN(c3_3_q));
  assign scan_out[3] = c3_3_q;

  // chain 4 is listed on reg_clk, but its third flop runs on clk
  SDFHx1_ASAP7_75t_R c4_0 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(c4_0_q));
  SDFHx1_ASAP7_75t_R c4_1 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(c4_0_q), .QN(c4_1_q));
  SDFHx1_ASAP7_75t_R c4_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c4_1_q), .QN(c4_2_q));
  SDFHx1_ASAP7_75t_R c4_3 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(c4_2_q), .QN(c4_3_q));
  assign scan_out[4] = c4_3_q;
endmodule
