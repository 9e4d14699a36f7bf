module bad (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk;
  wire n1;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gclk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R u_free_0 (.CLK(clk), .D(n1), .QN(q));
  DFFHQNx1_ASAP7_75t_SL u_free_1 (.CLK(clk), .D(n1), .QN());
  INVx1_ASAP7_75t_SL u_inv (.A(d), .Y());
endmodule
