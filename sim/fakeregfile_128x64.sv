module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // activity watch of the testbench
  string path;
  int slice = -1;
  realtime read_time = -1.0;
  realtime write_time = -1.0;
  logic [6:0] read_row;
  logic [6:0] write_row;

  initial begin
    path = $sformatf("%m");
    slice = npf_tb_pkg::slice_of_path(path);
  end

  always @(posedge rclk) begin
    npf_tb_pkg::sram_event(slice, path, "read clock edge");
    if (ren_in) begin
      read_time = $realtime;
      read_row = raddr_in;
      if (write_time == read_time && write_row == read_row) begin
        npf_tb_pkg::stack_row_clash(path, read_row);
      end
    end
  end

  always @(posedge wclk) begin
    npf_tb_pkg::sram_event(slice, path, "write clock edge");
    if (wen_in) begin
      write_time = $realtime;
      write_row = waddr_in;
      if (write_time == read_time && write_row == read_row) begin
        npf_tb_pkg::stack_row_clash(path, write_row);
      end
    end
  end

  always @(posedge ren_in) begin
    npf_tb_pkg::sram_event(slice, path, "read enable");
  end

  always @(posedge wen_in) begin
    npf_tb_pkg::sram_event(slice, path, "write enable");
  end

  // an enable already high when the watch is armed
  always @(posedge npf_tb_pkg::sram_watch_armed) begin
    if (ren_in || wen_in) begin
      npf_tb_pkg::sram_event(slice, path, "enable");
    end
  end

endmodule
