module npf_slice (clk);
  input clk;
  wire ram_clk;
  wire ram_ce;
  wire ram_we;
  wire rf_rclk;
  wire rf_ren;
  wire rf_wclk;
  wire rf_wen;
  fakeram7_64x256 u_ram (.clk(ram_clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(), .wd_in(), .rd_out());
  fakeregfile_128x64 u_rf (.rclk(rf_rclk), .ren_in(rf_ren), .raddr_in(), .rdata_out(), .wclk(rf_wclk),
    .wen_in(rf_wen), .waddr_in(), .wdata_in(), .wmask_in());
endmodule
