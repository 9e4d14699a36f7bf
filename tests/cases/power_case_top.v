module npf (clk);
  input clk;
  npf_slice u_slice_0 (.clk(clk));
  npf_slice u_slice_1 (.clk(clk));
endmodule
