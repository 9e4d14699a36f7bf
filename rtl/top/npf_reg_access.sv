module npf_reg_access (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_register_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        reg_rst_sync_n,

  input  logic        request_toggle,
  output logic        access,
  input  logic [31:0] read_value,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data
);

  logic       front_running;
  logic [1:0] resume;
  logic       blocked;
  logic       request_sync;
  logic [1:0] request_stage;
  logic       request_prev;
  logic       read_clk;

  // reg_rst_n as seen in this domain
  npf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_front_reset_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (reg_rst_sync_n),
    .q     (front_running)
  );

  // the handshake stays cleared until two cycles after the ports open, so that at the minimum rst_n length the front
  // end has cleared its request toggle even when its synchronizer resolves an edge late
  always_ff @(posedge clk) begin
    if (!rst_register_n) begin
      resume <= 2'd0;
    end else begin
      resume <= {resume[0], run};
    end
  end

  assign blocked = !front_running || !resume[1];

  npf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign access = (request_stage[1] != request_prev) && !blocked;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      request_stage <= 2'd0;
      request_prev <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (blocked) begin
      request_stage <= 2'd0;
      request_prev <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_stage <= {request_stage[0], request_sync};
      request_prev <= request_stage[1];
      if (access) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  npf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
