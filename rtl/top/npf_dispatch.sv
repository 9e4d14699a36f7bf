module npf_dispatch (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [5:0]  push_select,
  input  logic [5:0]  push_ray,
  input  logic [63:0] push_entry,
  input  logic        pop_valid,
  input  logic [5:0]  pop_select,
  input  logic [5:0]  pop_ray,
  input  logic [5:0]  replay_select,
  input  logic [5:0]  east_wake,
  input  logic [5:0]  rsp_wake,

  output logic [5:0]  wake,

  output logic [5:0]  slice_push_valid,
  output logic [5:0]  slice_push_ray,
  output logic [63:0] slice_push_entry,
  output logic [5:0]  slice_pop_valid,
  output logic [5:0]  slice_pop_ray,
  output logic [5:0]  slice_replay_valid
);

  logic push_clk;
  logic pop_clk;

  // both halves come decoded from flip-flops at the edges, so the OR is all the logic in front of the long wire
  assign wake = east_wake | rsp_wake;

  // one dispatch stage for every slice, so all see the same latency
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slice_push_valid <= 6'd0;
      slice_pop_valid <= 6'd0;
      slice_replay_valid <= 6'd0;
    end else begin
      slice_push_valid <= push_select;
      slice_pop_valid <= pop_select;
      slice_replay_valid <= replay_select;
    end
  end

  npf_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (push_valid),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  npf_clock_gate u_pop_gate (
    .clk       (clk),
    .enable    (pop_valid),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge push_clk) begin
    slice_push_ray <= push_ray;
    slice_push_entry <= push_entry;
  end

  always_ff @(posedge pop_clk) begin
    slice_pop_ray <= pop_ray;
  end

endmodule
