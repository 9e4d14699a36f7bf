module npf_east_ingress (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_east_n,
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
  output logic [5:0]  push_select,
  output logic [5:0]  push_ray,
  output logic [63:0] push_entry,
  output logic        pop_valid,
  output logic [5:0]  pop_select,
  output logic [5:0]  pop_ray,
  output logic [5:0]  replay_select,
  output logic [5:0]  east_wake,

  input  logic [5:0]  replay_request,
  input  logic [5:0]  pend_credit
);

  // cycles in which a slice's replay request is ignored after a token was sent to it, which covers the token's way to
  // the slice lookup and back through the replay_request sample
  localparam logic [2:0] REPLAY_HOLDOFF = 3'd6;

  logic            push_clk;
  logic            pop_clk;
  logic            push_taken;
  logic            pop_taken;
  logic [5:0]      push_decode;
  logic [5:0]      pop_decode;
  logic [5:0]      token_decode;
  logic [5:0]      replay_seen;
  logic [5:0]      credit_seen;
  logic [5:0][3:0] free_count;
  logic [5:0][1:0] free_needed;
  logic [5:0][2:0] holdoff;
  logic [5:0]      eligible;
  logic [5:0]      token_pick;
  logic [2:0]      token_index;
  logic [2:0]      token_last;
  logic            token_next;
  logic            token_valid;
  logic            credit_ok;

  // slice decode ahead of the ingress register, rays 384 to 511 reach no slice
  assign push_taken = tu_push_valid && tu_push_ready;
  assign pop_taken = tu_pop_valid && tu_pop_ready;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      push_decode[s] = push_taken && (tu_push_ray[8:6] == 3'(s));
      pop_decode[s] = pop_taken && (tu_pop_ray[8:6] == 3'(s));
      token_decode[s] = token_valid && (token_last == 3'(s));
    end
  end

  // ingress registers at the pins
  npf_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (tu_push_valid),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  npf_clock_gate u_pop_gate (
    .clk       (clk),
    .enable    (tu_pop_valid),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_east_n) begin
      push_valid <= 1'b0;
      pop_valid <= 1'b0;
      push_select <= 6'd0;
      pop_select <= 6'd0;
      replay_select <= 6'd0;
      east_wake <= 6'd0;
    end else begin
      push_valid <= push_taken;
      pop_valid <= pop_taken;
      push_select <= push_decode;
      pop_select <= pop_decode;
      replay_select <= token_decode;
      east_wake <= push_decode | pop_decode | token_decode;
    end
  end

  always_ff @(posedge push_clk) begin
    push_ray <= tu_push_ray[5:0];
    push_entry <= tu_push_entry;
  end

  always_ff @(posedge pop_clk) begin
    pop_ray <= tu_pop_ray[5:0];
  end

  // samples of the slices' replay requests and pending credits
  always_ff @(posedge clk) begin
    if (!rst_east_n) begin
      replay_seen <= 6'd0;
      credit_seen <= 6'd0;
    end else begin
      replay_seen <= replay_request;
      credit_seen <= pend_credit;
    end
  end

  // free pending-table entries per slice
  always_ff @(posedge clk) begin
    if (!rst_east_n) begin
      free_count <= {6{4'd8}};
    end else begin
      for (int s = 0; s < 6; s++) begin
        if (pop_select[s] && !credit_seen[s]) begin
          free_count[s] <= free_count[s] - 4'd1;
        end else if (credit_seen[s] && !pop_select[s]) begin
          free_count[s] <= free_count[s] + 4'd1;
        end
      end
    end
  end

  // A pop may be taken next cycle only if every slice can absorb it on top of the pop that may be taken this cycle,
  // that is free_count - pop_select + credit_seen >= 1 + tu_pop_ready. The count is compared with the other three
  // terms instead of being summed first.
  always_comb begin
    credit_ok = 1'b1;
    for (int s = 0; s < 6; s++) begin
      free_needed[s] = 2'(tu_pop_ready) + 2'(pop_select[s]) + 2'(!credit_seen[s]);
      if (free_count[s] < 4'(free_needed[s])) begin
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
    if (!rst_east_n) begin
      holdoff <= '0;
      token_valid <= 1'b0;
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
