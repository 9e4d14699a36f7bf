module npf_request_arbiter (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             run,
  input  logic             room,

  input  logic [5:0]       demand_valid,
  input  logic [5:0][55:0] demand_head,
  input  logic [5:0]       prefetch_valid,
  input  logic [5:0][55:0] prefetch_head,

  output logic [5:0]       grant_demand,
  output logic [5:0]       grant_prefetch,
  output logic             grant_valid,
  output logic [58:0]      grant_request
);

  logic [2:0]  demand_last;
  logic [2:0]  prefetch_last;
  logic [2:0]  demand_streak;
  logic [5:0]  demand_pick;
  logic [2:0]  demand_index;
  logic [5:0]  prefetch_pick;
  logic [2:0]  prefetch_index;
  logic        any_demand;
  logic        any_prefetch;
  logic        prefetch_turn;
  logic        take_demand;
  logic        demand_granted;
  logic        prefetch_granted;
  logic [58:0] demand_request;
  logic [58:0] prefetch_request;

  npf_round_robin u_demand_round_robin (
    .request     (demand_valid),
    .last        (demand_last),
    .grant       (demand_pick),
    .grant_index (demand_index)
  );

  npf_round_robin u_prefetch_round_robin (
    .request     (prefetch_valid),
    .last        (prefetch_last),
    .grant       (prefetch_pick),
    .grant_index (prefetch_index)
  );

  // demand first, but a waiting prefetch goes after four demand grants in a row
  assign any_demand = (demand_valid != 6'd0);
  assign any_prefetch = (prefetch_valid != 6'd0);
  assign prefetch_turn = any_prefetch && (demand_streak == 3'd4);
  assign take_demand = any_demand && !prefetch_turn;
  assign grant_valid = run && room && (any_demand || any_prefetch);
  assign demand_granted = grant_valid && take_demand;
  assign prefetch_granted = grant_valid && !take_demand;
  assign grant_demand = demand_granted ? demand_pick : 6'd0;
  assign grant_prefetch = prefetch_granted ? prefetch_pick : 6'd0;

  // Each class's head is selected by its own one-hot pick, which does not wait for the other class, the streak or the
  // buffer. The class choice comes last, as a 2:1 select. With no head valid the result is 0.
  always_comb begin
    demand_request = 59'd0;
    prefetch_request = 59'd0;
    for (int s = 0; s < 6; s++) begin
      if (demand_pick[s]) begin
        demand_request = demand_request | {demand_head[s][55:8], 3'(s), demand_head[s][7:0]};
      end
      if (prefetch_pick[s]) begin
        prefetch_request = prefetch_request | {prefetch_head[s][55:8], 3'(s), prefetch_head[s][7:0]};
      end
    end
  end

  assign grant_request = take_demand ? demand_request : prefetch_request;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      demand_last <= 3'd5;
      prefetch_last <= 3'd5;
      demand_streak <= 3'd0;
    end else begin
      // a class with a valid head always has a pick, so these updates need not wait for it
      if (demand_granted) begin
        demand_last <= demand_index;
      end
      if (prefetch_granted) begin
        prefetch_last <= prefetch_index;
      end
      if (!any_prefetch || prefetch_granted) begin
        demand_streak <= 3'd0;
      end else if (demand_granted && (demand_streak != 3'd4)) begin
        demand_streak <= demand_streak + 3'd1;
      end
    end
  end

endmodule
