module npf_east_ingress (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        run_ahead,

  input  logic        tu_push_valid,
  output logic        tu_push_ready,
  input  logic [8:0]  tu_push_ray,
  input  logic [63:0] tu_push_entry,
  input  logic        tu_pop_valid,
  output logic        tu_pop_ready,
  input  logic [8:0]  tu_pop_ray,

  output logic        push_valid,
  output logic [8:0]  push_ray,
  output logic [63:0] push_entry,
  output logic        pop_valid,
  output logic [8:0]  pop_ray,
  output logic        replay_valid,
  output logic [2:0]  replay_slice,

  input  logic [5:0]  pop_dispatch,
  input  logic [5:0]  replay_request,
  input  logic [5:0]  pend_credit
);

  // cycles in which a slice's replay request is ignored after a token was sent to it, which covers the token's way to
  // the slice lookup and back through the replay_request sample
  localparam logic [2:0] REPLAY_HOLDOFF = 3'd6;

  logic            push_clk;
  logic            pop_clk;
  logic [5:0]      replay_seen;
  logic [5:0]      credit_seen;
  logic [5:0][3:0] free_count;
  logic [5:0][3:0] free_next;
  logic [5:0][2:0] holdoff;
  logic [5:0]      eligible;
  logic [5:0]      token_pick;
  logic [2:0]      token_index;
  logic [2:0]      token_last;
  logic            token_next;
  logic            token_valid;
  logic [2:0]      token_slice;
  logic            credit_ok;

  // ingress registers at the pins
  npf_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (tu_push_valid),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  npf_clock_gate u_pop_gate (
    .clk       (clk),
    .enable    (tu_pop_valid || token_valid),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      push_valid <= 1'b0;
      pop_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      push_valid <= tu_push_valid && tu_push_ready;
      pop_valid <= tu_pop_valid && tu_pop_ready;
      replay_valid <= token_valid;
    end
  end

  always_ff @(posedge push_clk) begin
    push_ray <= tu_push_ray;
    push_entry <= tu_push_entry;
  end

  always_ff @(posedge pop_clk) begin
    pop_ray <= tu_pop_ray;
    replay_slice <= token_slice;
  end

  // samples of the slices' replay requests and pending credits
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      replay_seen <= 6'd0;
      credit_seen <= 6'd0;
    end else begin
      replay_seen <= replay_request;
      credit_seen <= pend_credit;
    end
  end

  // free pending-table entries per slice
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      free_next[s] = free_count[s] - 4'(pop_dispatch[s]) + 4'(credit_seen[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      free_count <= {6{4'd8}};
    end else begin
      free_count <= free_next;
    end
  end

  // a pop may be taken next cycle only if every slice can absorb it on top of the pop that may be taken this cycle
  always_comb begin
    credit_ok = 1'b1;
    for (int s = 0; s < 6; s++) begin
      if (free_next[s] < 4'd1 + 4'(tu_pop_ready)) begin
        credit_ok = 1'b0;
      end
    end
  end

  // replay tokens, round-robin among requesting slices that are not held off
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      eligible[s] = replay_seen[s] && (holdoff[s] == 3'd0);
    end
  end

  npf_round_robin u_token_round_robin (
    .request     (eligible),
    .last        (token_last),
    .grant       (token_pick),
    .grant_index (token_index)
  );

  assign token_next = run_ahead && (eligible != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      holdoff <= '0;
      token_valid <= 1'b0;
      token_slice <= 3'd0;
      token_last <= 3'd5;
    end else begin
      for (int s = 0; s < 6; s++) begin
        if (token_next && token_pick[s]) begin
          holdoff[s] <= REPLAY_HOLDOFF;
        end else if (holdoff[s] != 3'd0) begin
          holdoff[s] <= holdoff[s] - 3'd1;
        end
      end
      token_valid <= token_next;
      if (token_next) begin
        token_slice <= token_index;
        token_last <= token_index;
      end
    end
  end

  // port readies, cleared at once by the reset, and a token takes the pop port's cycle
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tu_push_ready <= 1'b0;
      tu_pop_ready <= 1'b0;
    end else begin
      tu_push_ready <= run_ahead;
      tu_pop_ready <= run_ahead && !token_next && credit_ok;
    end
  end

endmodule
