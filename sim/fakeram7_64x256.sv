module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // a write leaves the read data as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // activity watch of the testbench
  string path;
  int slice = -1;

  initial begin
    path = $sformatf("%m");
    slice = npf_tb_pkg::slice_of_path(path);
  end

  always @(posedge clk) begin
    npf_tb_pkg::sram_event(slice, path, "clock edge");
  end

  always @(posedge ce_in) begin
    npf_tb_pkg::sram_event(slice, path, "chip enable");
  end

  // an enable already high when the watch is armed
  always @(posedge npf_tb_pkg::sram_watch_armed) begin
    if (ce_in) begin
      npf_tb_pkg::sram_event(slice, path, "chip enable");
    end
  end

endmodule
