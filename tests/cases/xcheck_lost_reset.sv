module npf_request_buffer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_west_n,
  input  logic        scan_en,

  input  logic        grant_valid,
  input  logic [58:0] grant_request,
  output logic        room,

  input  logic        nc_req_ready,
  output logic        nc_req_valid,
  output logic [47:0] nc_req_addr,
  output logic [10:0] nc_req_tag
);

  logic        head_valid;
  logic [58:0] head;
  logic        tail_valid;
  logic        tail_select;
  logic [58:0] tail;
  logic        advance;
  logic        head_clk;
  logic        tail_clk;

  // a grant is taken only with a free entry, so the arbiter never waits on nc_req_ready
  assign room = !(head_valid && tail_valid);

  // nc_req_ready comes straight from its pin and steers the head, which holds while it is low
  assign advance = !head_valid || nc_req_ready;

  // head_valid has lost its reset
  always_ff @(posedge clk) begin
    if (advance) begin
      head_valid <= tail_valid || grant_valid;
    end
  end

  // tail_select is a copy of tail_valid that steers only the 59 bits of the head's data, which keeps that load off
  // the grant path
  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      tail_valid <= 1'b0;
      tail_select <= 1'b0;
    end else if (advance) begin
      tail_valid <= tail_valid && grant_valid;
      tail_select <= tail_valid && grant_valid;
    end else begin
      tail_valid <= tail_valid || grant_valid;
      tail_select <= tail_valid || grant_valid;
    end
  end

  npf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  npf_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_select ? tail : grant_request;
  end

  // a grant that goes straight to the head is written here too and left invalid
  always_ff @(posedge tail_clk) begin
    tail <= grant_request;
  end

  assign nc_req_valid = head_valid;
  assign nc_req_addr = head[58:11];
  assign nc_req_tag = head[10:0];

endmodule
