module npf_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,
  input  logic        scan_en,
  input  logic        core_rst_sync_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  logic       core_running;
  logic       request_seen;
  logic       waiting;
  logic       start;
  logic       acknowledge_sync;
  logic [1:0] acknowledge_stage;
  logic       acknowledge_prev;
  logic       acknowledge_event;
  logic       hold_clk;
  logic       read_clk;

  // rst_n as seen in this domain
  npf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (core_running)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // a request waits while the clk domain is in reset
  assign start = request_seen && !waiting && !reg_ack && core_running;

  npf_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // acknowledge toggle through two synchronizer flops and two more stages, so a toggle change caused by rst_n arrives
  // after the synchronized rst_n has cleared these flops
  npf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign acknowledge_event = (acknowledge_stage[1] != acknowledge_prev) && waiting && core_running;

  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      request_toggle <= 1'b0;
      acknowledge_stage <= 2'd0;
      acknowledge_prev <= 1'b0;
      waiting <= 1'b0;
    end else if (!core_running) begin
      request_toggle <= 1'b0;
      acknowledge_stage <= 2'd0;
      acknowledge_prev <= 1'b0;
      waiting <= 1'b0;
    end else begin
      acknowledge_stage <= {acknowledge_stage[0], acknowledge_sync};
      acknowledge_prev <= acknowledge_stage[1];
      if (start) begin
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end else if (acknowledge_event) begin
        waiting <= 1'b0;
      end
    end
  end

  // an acknowledge already given is kept through rst_n, since the transfer is complete and only reg_req low ends it
  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      reg_ack <= 1'b0;
    end else if (acknowledge_event) begin
      reg_ack <= 1'b1;
    end else if (!request_seen) begin
      reg_ack <= 1'b0;
    end
  end

  npf_clock_gate u_read_gate (
    .clk       (reg_clk),
    .enable    (acknowledge_event),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
