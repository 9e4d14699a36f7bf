module npf_request_queue (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_demand,
  input  logic [47:0] req_addr,
  input  logic [7:0]  req_tag,

  input  logic        grant_demand,
  input  logic        grant_prefetch,
  output logic        demand_valid,
  output logic [55:0] demand_head,
  output logic        prefetch_valid,
  output logic [55:0] prefetch_head,

  output logic        demand_credit,
  output logic        prefetch_credit
);

  logic        stage_valid;
  logic        stage_demand;
  logic [55:0] stage_request;
  logic        stage_clk;

  // spine stage from the slice to the west edge
  npf_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= req_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_demand <= req_demand;
    stage_request <= {req_addr, req_tag};
  end

  // queues at the west edge
  npf_request_fifo #(
    .DEPTH (2),
    .WIDTH (56)
  ) u_demand_fifo (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .push       (stage_valid && stage_demand),
    .push_data  (stage_request),
    .pop        (grant_demand),
    .head_valid (demand_valid),
    .head_data  (demand_head)
  );

  npf_request_fifo #(
    .DEPTH (4),
    .WIDTH (56)
  ) u_prefetch_fifo (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .push       (stage_valid && !stage_demand),
    .push_data  (stage_request),
    .pop        (grant_prefetch),
    .head_valid (prefetch_valid),
    .head_data  (prefetch_head)
  );

  // credit back to the slice for each entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      demand_credit <= 1'b0;
      prefetch_credit <= 1'b0;
    end else begin
      demand_credit <= grant_demand;
      prefetch_credit <= grant_prefetch;
    end
  end

endmodule
