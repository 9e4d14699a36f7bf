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

  logic [2:0] demand_last;
  logic [2:0] prefetch_last;
  logic [2:0] demand_streak;
  logic [5:0] demand_pick;
  logic [2:0] demand_index;
  logic [5:0] prefetch_pick;
  logic [2:0] prefetch_index;
  logic       any_demand;
  logic       any_prefetch;
  logic       prefetch_turn;
  logic       take_demand;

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
  assign grant_demand = (grant_valid && take_demand) ? demand_pick : 6'd0;
  assign grant_prefetch = (grant_valid && !take_demand) ? prefetch_pick : 6'd0;

  // one-hot select of the granted head, slice number prepended to the tag
  always_comb begin
    grant_request = 59'd0;
    for (int s = 0; s < 6; s++) begin
      if (grant_demand[s]) begin
        grant_request = grant_request | {demand_head[s][55:8], 3'(s), demand_head[s][7:0]};
      end
      if (grant_prefetch[s]) begin
        grant_request = grant_request | {prefetch_head[s][55:8], 3'(s), prefetch_head[s][7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      demand_last <= 3'd5;
      prefetch_last <= 3'd5;
      demand_streak <= 3'd0;
    end else begin
      if (grant_demand != 6'd0) begin
        demand_last <= demand_index;
      end
      if (grant_prefetch != 6'd0) begin
        prefetch_last <= prefetch_index;
      end
      if (!any_prefetch || (grant_prefetch != 6'd0)) begin
        demand_streak <= 3'd0;
      end else if ((grant_demand != 6'd0) && (demand_streak != 3'd4)) begin
        demand_streak <= demand_streak + 3'd1;
      end
    end
  end

endmodule
