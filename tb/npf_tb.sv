module npf_tb;

  import npf_tb_pkg::*;
  import npf_model_pkg::*;

  // clocks and resets
  real clk_period_ns = 0.833;
  real reg_period_ns = 5.0;
  logic clk = 0;
  logic reg_clk = 0;
  // the resets start high, so that power_up's assertion is an edge
  logic rst_n = 1;
  logic reg_rst_n = 1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
  end

  // whole picoseconds, so that the period is exact
  int clk_high_ps = 0;
  int clk_low_ps = 0;

  always begin
    clk_high_ps = int'(clk_period_ns * 1000.0) / 2;
    clk_low_ps = int'(clk_period_ns * 1000.0) - clk_high_ps;
    #(clk_low_ps * 1ps) clk = 1;
    #(clk_high_ps * 1ps) clk = 0;
  end

  real reg_phase_ns = 1.3;

  initial begin
    #(reg_phase_ns * 1ns);
    forever begin
      #(reg_period_ns / 2.0 * 1ns) reg_clk = 1;
      #(reg_period_ns / 2.0 * 1ns) reg_clk = 0;
    end
  end

  // ports
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;
  logic         nc_req_valid;
  logic         nc_req_ready;
  logic [47:0]  nc_req_addr;
  logic [10:0]  nc_req_tag;
  logic         nc_rsp_valid;
  logic [10:0]  nc_rsp_tag;
  logic [511:0] nc_rsp_data;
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
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  npf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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

  npf_node_cache u_nc (
    .clk          (clk),
    .rst_n        (rst_n),
    .nc_req_valid (nc_req_valid),
    .nc_req_ready (nc_req_ready),
    .nc_req_addr  (nc_req_addr),
    .nc_req_tag   (nc_req_tag),
    .nc_rsp_valid (nc_rsp_valid),
    .nc_rsp_tag   (nc_rsp_tag),
    .nc_rsp_data  (nc_rsp_data)
  );

  npf_reg_driver u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  npf_model model;
  string test_name = "workload";
  int seed = 1;

  `include "tb/npf_tb_monitor.svh"
  `include "tb/npf_tb_traffic.svh"
  `include "tb/npf_tb_tests.svh"
  `include "tb/npf_tb_cases.svh"

  // run
  initial begin
    longint limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(longint'(seed));
    reg_phase_ns = 0.5 + real'(random_range(0, 400)) / 100.0;
    address_salt = 48'(random64());
    model = new();
    u_reg.model = model;
    $display("npf_tb: test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    // scan capture from the first reset on
    test_mode = test_name == "test_mode";

    power_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "one_slice": run_one_slice();
      "rst": run_rst();
      "reg_rst": run_reg_rst();
      "resets_min": run_resets_min();
      "regs": run_regs();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "cases": run_cases();
      "test_mode": run_test_mode();
      "latency": run_latency();
      "bank_refill": run_bank_refill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog, at about twice the cycles of each run
  initial begin
    string name;
    longint limit;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "cases": limit = 30000;
      "regs", "resets_min": limit = 24000;
      "workload": limit = 26000;
      "latency": limit = 16000;
      "backpressure", "errors": limit = 10000;
      default: limit = 8000;
    endcase
    #(real'(limit) * clk_period_ns * 1ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
