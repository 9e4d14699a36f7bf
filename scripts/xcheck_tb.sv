`timescale 1ns/1ps

module xcheck_tb;

  localparam int      CLK_PERIOD_PS = 833;
  localparam realtime REG_PERIOD = 5ns;
  localparam realtime RESET_LENGTH = 15ns;
  localparam int      IDLE_CYCLES = 400;
  localparam int      RETURN_DELAY = 12;
  localparam int      REPORT_LIMIT = 20;

  // clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;

  always begin
    #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2) * 1ps) clk = 1;
    #((CLK_PERIOD_PS / 2) * 1ps) clk = 0;
  end

  initial begin
    #1.3ns;
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1;
      #(REG_PERIOD / 2) reg_clk = 0;
    end
  end

  // ports, idle at 0
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;
  logic         nc_req_valid;
  logic         nc_req_ready = 0;
  logic [47:0]  nc_req_addr;
  logic [10:0]  nc_req_tag;
  logic         nc_rsp_valid = 0;
  logic [10:0]  nc_rsp_tag = '0;
  logic [511:0] nc_rsp_data = '0;
  logic         tu_push_valid = 0;
  logic         tu_push_ready;
  logic [8:0]   tu_push_ray = '0;
  logic [63:0]  tu_push_entry = '0;
  logic         tu_pop_valid = 0;
  logic         tu_pop_ready;
  logic [8:0]   tu_pop_ray = '0;
  logic         tu_line_valid;
  logic [8:0]   tu_line_ray;
  logic [63:0]  tu_line_entry;
  logic [511:0] tu_line_data;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  npf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .nc_req_valid  (nc_req_valid),
    .nc_req_ready  (nc_req_ready),
    .nc_req_addr   (nc_req_addr),
    .nc_req_tag    (nc_req_tag),
    .nc_rsp_valid  (nc_rsp_valid),
    .nc_rsp_tag    (nc_rsp_tag),
    .nc_rsp_data   (nc_rsp_data),
    .tu_push_valid (tu_push_valid),
    .tu_push_ready (tu_push_ready),
    .tu_push_ray   (tu_push_ray),
    .tu_push_entry (tu_push_entry),
    .tu_pop_valid  (tu_pop_valid),
    .tu_pop_ready  (tu_pop_ready),
    .tu_pop_ray    (tu_pop_ray),
    .tu_line_valid (tu_line_valid),
    .tu_line_ray   (tu_line_ray),
    .tu_line_entry (tu_line_entry),
    .tu_line_data  (tu_line_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // output watch, in the middle of every clk cycle once both resets are released
  bit checking = 0;
  int cycle = 0;
  int checked = 0;
  int unknown = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void unknown_output(string name, string value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $error("FAIL cycle %0d after reset: %s is %s", checked, name, value);
    end
  endfunction

  function automatic void watch_bit(string name, logic value);
    if ($isunknown(value)) begin
      unknown_output(name, $sformatf("%b", value));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      watch_bit("nc_req_valid", nc_req_valid);
      watch_bit("tu_push_ready", tu_push_ready);
      watch_bit("tu_pop_ready", tu_pop_ready);
      watch_bit("tu_line_valid", tu_line_valid);
      watch_bit("reg_ack", reg_ack);
      for (int chain = 0; chain < 56; chain++) begin
        watch_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end

      // payloads that their valid qualifies, and the line outputs, which are 0 when not valid
      if (nc_req_valid === 1'b1 && $isunknown({nc_req_addr, nc_req_tag})) begin
        unknown_output("nc_req_addr or nc_req_tag", $sformatf("%h %h", nc_req_addr, nc_req_tag));
      end
      if ($isunknown({tu_line_ray, tu_line_entry, tu_line_data})) begin
        unknown_output("tu_line_ray, tu_line_entry or tu_line_data",
                       $sformatf("%h %h %h", tu_line_ray, tu_line_entry, tu_line_data));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknown_output("reg_rdata", $sformatf("%h", reg_rdata));
      end
    end
  end

  // node cache: takes a request at once and returns its line a fixed delay later
  function automatic logic [511:0] line_of(logic [47:0] address);
    return {8{address, 16'hc0de}};
  endfunction

  typedef struct {
    int          due;
    logic [10:0] tag;
    logic [47:0] address;
  } request_t;

  request_t taken [$];
  int requests = 0;

  always @(negedge clk) begin
    nc_rsp_valid <= 1'b0;
    nc_rsp_tag <= '0;
    nc_rsp_data <= '0;
    if (taken.size() > 0 && taken[0].due <= cycle) begin
      nc_rsp_valid <= 1'b1;
      nc_rsp_tag <= taken[0].tag;
      nc_rsp_data <= line_of(taken[0].address);
      void'(taken.pop_front());
    end
    if (nc_req_valid === 1'b1 && nc_req_ready) begin
      taken.push_back('{due: cycle + RETURN_DELAY, tag: nc_req_tag, address: nc_req_addr});
      requests++;
    end
  end

  // deliveries
  int lines = 0;
  logic [8:0]  last_ray;
  logic [63:0] last_entry;
  logic [511:0] last_data;

  always @(negedge clk) begin
    if (checking && tu_line_valid === 1'b1) begin
      lines++;
      last_ray = tu_line_ray;
      last_entry = tu_line_entry;
      last_data = tu_line_data;
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ready(bit pop);
    int waited = 0;
    while ((pop ? tu_pop_ready : tu_push_ready) !== 1'b1) begin
      @(negedge clk);
      if (++waited > 200) begin
        $fatal(1, "FAIL %s stayed low for 200 cycles", pop ? "tu_pop_ready" : "tu_push_ready");
      end
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > 50) begin
        $fatal(1, "FAIL no acknowledge for the read of 0x%h", address);
      end
    end
    value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
  endtask

  initial begin
    localparam logic [8:0]  RAY = 9'd70;
    localparam logic [63:0] ENTRY = {48'h0000_2468_ace0, 8'd3, 8'd17};
    logic [31:0] status;
    int waited;

    // registers start unknown, then both resets at their minimum length
    #20.2ns;
    rst_n = 0;
    reg_rst_n = 0;
    #(RESET_LENGTH);
    rst_n = 1;
    reg_rst_n = 1;
    checking = 1;

    idle(IDLE_CYCLES);

    // a push and a pop of one ray, with the node cache ready
    nc_req_ready = 1;
    wait_ready(0);
    tu_push_valid = 1'b1;
    tu_push_ray = RAY;
    tu_push_entry = ENTRY;
    @(negedge clk);
    tu_push_valid = 1'b0;
    tu_push_ray = '0;
    tu_push_entry = '0;
    idle(40);
    wait_ready(1);
    tu_pop_valid = 1'b1;
    tu_pop_ray = RAY;
    @(negedge clk);
    tu_pop_valid = 1'b0;
    tu_pop_ray = '0;
    waited = 0;
    while (lines == 0) begin
      @(negedge clk);
      if (++waited > 300) begin
        $fatal(1, "FAIL the pop of ray %0d was not delivered within 300 cycles", RAY);
      end
    end

    // no protocol error recorded
    read_register(8'h0c, status);
    if (status !== 32'd0) begin
      $error("FAIL STATUS reads %h", status);
    end
    idle(200);
    if (lines != 1 || last_ray !== RAY || last_entry !== ENTRY || last_data !== line_of(ENTRY[63:16])) begin
      $error("FAIL delivery: %0d lines, the last of ray %0d with entry %h", lines, last_ray, last_entry);
    end

    $display("xcheck npf: %0d clk cycles checked after reset, %0d unknown outputs, %0d requests, %0d line delivered",
             checked, unknown, requests, lines);
    if (unknown > 0) begin
      $error("FAIL outputs unknown after reset");
    end
    $finish;
  end

endmodule
