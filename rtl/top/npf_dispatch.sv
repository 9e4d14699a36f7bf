module npf_dispatch (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [8:0]  push_ray,
  input  logic [63:0] push_entry,
  input  logic        pop_valid,
  input  logic [8:0]  pop_ray,
  input  logic        replay_valid,
  input  logic [2:0]  replay_slice,
  input  logic [5:0]  rsp_wake,

  output logic [5:0]  pop_dispatch,
  output logic [5:0]  wake,

  output logic [5:0]  slice_push_valid,
  output logic [5:0]  slice_push_ray,
  output logic [63:0] slice_push_entry,
  output logic [5:0]  slice_pop_valid,
  output logic [5:0]  slice_pop_ray,
  output logic [5:0]  slice_replay_valid
);

  logic [5:0] push_dispatch;
  logic [5:0] replay_dispatch;
  logic       push_clk;
  logic       pop_clk;

  // slice decode, rays 384 to 511 reach no slice
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      push_dispatch[s] = push_valid && (push_ray[8:6] == 3'(s));
      pop_dispatch[s] = pop_valid && (pop_ray[8:6] == 3'(s));
      replay_dispatch[s] = replay_valid && (replay_slice == 3'(s));
    end
  end

  assign wake = push_dispatch | pop_dispatch | replay_dispatch | rsp_wake;

  // one dispatch stage for every slice, so all see the same latency
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slice_push_valid <= 6'd0;
      slice_pop_valid <= 6'd0;
      slice_replay_valid <= 6'd0;
    end else begin
      slice_push_valid <= push_dispatch;
      slice_pop_valid <= pop_dispatch;
      slice_replay_valid <= replay_dispatch;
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
    slice_push_ray <= push_ray[5:0];
    slice_push_entry <= push_entry;
  end

  always_ff @(posedge pop_clk) begin
    slice_pop_ray <= pop_ray[5:0];
  end

endmodule
