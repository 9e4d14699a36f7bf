module npf_line_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   slot,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic bank_clk;

  npf_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // low and high halves of the 64-byte line
  fakeram7_64x256 u_macro_low (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (slot),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x256 u_macro_high (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (slot),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
