module npf_slice_rays
  import npf_slice_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,
  input  logic                               rst_n,

  input  logic                               cfg_enable,
  input  logic [2:0]                         cfg_credit_limit,
  input  logic [3:0]                         cfg_scan_distance,
  input  logic                               cfg_changed,

  input  logic                               pop_probe,
  input  logic                               pop_commit,
  input  logic [RAYS-1:0]                    pop_select,
  input  logic                               pop_free,
  input  logic                               pop_mark,
  input  logic [1:0]                         pop_record,
  input  logic                               push_probe,
  input  logic                               push_commit,
  input  logic [RAYS-1:0]                    push_select,
  input  logic                               replay_probe,
  input  logic                               replay_free,
  input  logic [5:0]                         replay_ray,
  input  logic [1:0]                         replay_record,

  input  logic                               rir_valid,
  input  logic [BANKS-1:0]                   rir_search_bank,
  input  logic [BANKS-1:0][5:0]              rir_search_slot,
  input  logic                               rir_written,
  output logic [BANKS-1:0]                   rir_match,
  output logic [BANKS-1:0]                   bank_awaiting,
  output logic [5:0]                         rir_ray,
  output logic [1:0]                         rir_record,

  input  logic [1:0]                         buffer_valid,
  input  logic [1:0]                         buffer_deliverable,
  input  logic [1:0][1:0]                    buffer_bank,
  input  logic [1:0][5:0]                    buffer_slot,
  input  logic [1:0][5:0]                    buffer_ray,
  input  logic [1:0][1:0]                    buffer_record,
  input  logic [1:0]                         buffer_written,
  input  logic [BANKS-1:0]                   bank_forced,

  input  logic [RAYS-1:0]                    issue_probe,
  input  logic [RAYS-1:0]                    demand_hit,
  input  logic [1:0]                         demand_record,
  input  logic [5:0]                         demand_slot,
  input  logic [RAYS-1:0]                    prefetch_hit,
  input  logic [RAYS-1:0][1:0]               prefetch_record,
  input  logic [RAYS-1:0][2:0]               prefetch_index,
  input  logic [RAYS-1:0][5:0]               prefetch_slot,

  input  logic                               clear_valid,
  input  logic [5:0]                         clear_ray,

  output logic [RAYS-1:0][3:0]               depth,
  output logic [RAYS-1:0]                    outstanding,
  output logic [RAYS-1:0][RECORDS-1:0][1:0]  record_state,
  output logic [RAYS-1:0][RECORDS-1:0][2:0]  record_index,
  output logic [RAYS-1:0][RECORDS-1:0][5:0]  record_slot,
  output logic [RAYS-1:0][RECORDS-1:0]       record_popped,

  output logic [RAYS-1:0]                    top_found,
  output logic [RAYS-1:0][1:0]               top_state,
  output logic [RAYS-1:0][1:0]               top_record,
  output logic [RAYS-1:0][5:0]               top_slot,
  output logic [RAYS-1:0]                    top_return,
  output logic [RAYS-1:0][1:0]               top_buffer,

  output logic [RAYS-1:0]                    touched,
  output logic [RAYS-1:0]                    eligible,
  output logic [RAYS-1:0][2:0]               candidate_index,
  output logic [RAYS-1:0]                    has_credit,
  output logic [RAYS-1:0][1:0]               free_record,
  output logic [RAYS-1:0]                    held_valid,
  output logic [RAYS-1:0][1:0]               held_record,
  output logic [RAYS-1:0][2:0]               held_index,
  output logic [RAYS-1:0]                    takeover,
  output logic                               occupied
);

  logic [RAYS-1:0][RECORDS-1:0] rir_hits;
  logic [RAYS-1:0]              changed;
  logic [RAYS-1:0]              nonempty;
  logic [RAYS-1:0]              awaiting;

  for (genvar r = 0; r < RAYS; r++) begin : g_ray
    logic                         pop_here;
    logic [RECORDS-1:0]           top;
    logic                         top_any;
    logic [1:0]                   top_state_here;
    logic [1:0]                   top_pick;
    logic [5:0]                   top_slot_here;
    logic                         top_return_here;
    logic [1:0]                   top_buffer_here;
    logic                         top_held;
    logic                         pop_free_here;
    logic                         pop_mark_here;
    logic                         push_here;
    logic                         replay_here;
    logic                         issue_here;
    logic                         clear_here;
    logic                         buffer_here;
    logic                         probe_here;
    logic                         ray_enable;
    logic                         ray_clk;

    logic [3:0]                   depth_q;
    logic                         outstanding_q;
    logic [RECORDS-1:0][1:0]      state_q;
    logic [RECORDS-1:0][2:0]      index_q;
    logic [RECORDS-1:0][5:0]      slot_q;
    logic [RECORDS-1:0]           popped_q;

    logic [3:0]                   depth_next;
    logic                         outstanding_next;
    logic [RECORDS-1:0]           release_hit;
    logic [RECORDS-1:0]           mark_hit;
    logic [RECORDS-1:0]           demand_allocate;
    logic [RECORDS-1:0]           prefetch_allocate;
    logic [RECORDS-1:0]           allocate_hit;
    logic [RECORDS-1:0]           written_hit;
    logic [RECORDS-1:0]           return_hit;
    logic [RECORDS-1:0][1:0]      state_next;
    logic [RECORDS-1:0][2:0]      index_next;
    logic [RECORDS-1:0][5:0]      slot_next;
    logic [RECORDS-1:0]           popped_next;

    logic [2:0]                   used;
    logic [1:0]                   free_pick;
    logic [7:0]                   covered;
    logic [7:0]                   window;
    logic [7:0]                   candidates;
    logic [7:0]                   above_held;
    logic signed [4:0]            window_low;
    logic                         found;
    logic [2:0]                   top_free;
    logic [RECORDS-1:0]           held;
    logic [RECORDS-1:0]           deepest;
    logic                         held_any;
    logic [1:0]                   held_pick;
    logic [2:0]                   held_depth;
    logic                         held_below;
    logic                         credit;

    logic                         eligible_q;
    logic                         touched_q;

    // events on this ray
    // record of the top entry, ahead of the lookup's ray select
    always_comb begin
      for (int j = 0; j < RECORDS; j++) begin
        top[j] = state_q[j] != REC_FREE && !popped_q[j] && index_q[j] == 3'(depth_q - 4'd1);
      end
      top_state_here = '0;
      top_pick = '0;
      top_slot_here = '0;
      for (int j = 0; j < RECORDS; j++) begin
        top_state_here = top_state_here | (top[j] ? state_q[j] : 2'd0);
        top_pick = top_pick | (top[j] ? 2'(j) : 2'd0);
        top_slot_here = top_slot_here | (top[j] ? slot_q[j] : 6'd0);
      end
    end

    assign top_any = |top;
    assign top_return_here = |(top & return_hit);
    // An arrived line sits in the buffer entry that names its ray and record. The entry that a
    // full buffer writes out by force is not delivered from.
    for (genvar e = 0; e < 2; e++) begin : g_buffer
      assign top_buffer_here[e] = top_state_here == REC_ARRIVED && buffer_deliverable[e] && buffer_ray[e] == 6'(r) && top_pick == buffer_record[e];
      assert property (@(posedge clk) disable iff (reset || !rst_n) top_buffer_here[e] == (top_state_here == REC_ARRIVED && buffer_deliverable[e] && buffer_bank[e] == 2'(r % BANKS) && buffer_slot[e] == top_slot_here));
    end
    assign top_held = top_state_here == REC_HELD;

    // The ray's own pop and push outcome, the same as the lookup's but from this ray's
    // registers, so the lookup's ray select stays off the path into the records.
    assign pop_here = pop_probe && pop_select[r] && !outstanding_q && depth_q != 4'd0;
    assign pop_free_here = top_return_here || (|top_buffer_here) || (top_held && !bank_forced[r % BANKS]);
    assign pop_mark_here = (top_held && bank_forced[r % BANKS]) || (top_state_here == REC_REQUESTED && !top_return_here) || (top_state_here == REC_ARRIVED && !(|top_buffer_here));
    assign push_here = push_probe && push_select[r] && (depth_q != 4'd8 || pop_here);
    assign replay_here = replay_free && replay_ray == 6'(r);
    assign issue_here = demand_hit[r] || prefetch_hit[r];
    assign clear_here = clear_valid && clear_ray == 6'(r);
    assign buffer_here = (buffer_valid[0] && buffer_ray[0] == 6'(r)) || (buffer_valid[1] && buffer_ray[1] == 6'(r));

    always_comb begin
      for (int j = 0; j < RECORDS; j++) begin
        release_hit[j] = (pop_here && pop_free_here && top[j]) || (replay_here && replay_record == 2'(j));
        mark_hit[j] = pop_here && pop_mark_here && top[j];
        demand_allocate[j] = demand_hit[r] && demand_record == 2'(j);
        prefetch_allocate[j] = prefetch_hit[r] && prefetch_record[r] == 2'(j);
        allocate_hit[j] = demand_allocate[j] || prefetch_allocate[j];
        written_hit[j] = (buffer_written[0] && buffer_ray[0] == 6'(r) && buffer_record[0] == 2'(j)) || (buffer_written[1] && buffer_ray[1] == 6'(r) && buffer_record[1] == 2'(j));
        return_hit[j] = rir_valid && rir_search_bank[r % BANKS] && state_q[j] == REC_REQUESTED && slot_q[j] == rir_search_slot[r % BANKS];
      end
    end

    // Record next state, a delivery frees before anything else. Each source of an allocation
    // brings its own fields, so that the issue stage's late choice only enables them.
    always_comb begin
      for (int j = 0; j < RECORDS; j++) begin
        if (release_hit[j]) begin
          state_next[j] = REC_FREE;
        end else if (allocate_hit[j]) begin
          state_next[j] = REC_REQUESTED;
        end else if (return_hit[j]) begin
          state_next[j] = rir_written ? REC_HELD : REC_ARRIVED;
        end else if (written_hit[j]) begin
          state_next[j] = REC_HELD;
        end else begin
          state_next[j] = state_q[j];
        end
        if (demand_allocate[j]) begin
          popped_next[j] = 1'b1;
          index_next[j] = 3'd0;
          slot_next[j] = demand_slot;
        end else if (prefetch_allocate[j]) begin
          popped_next[j] = 1'b0;
          index_next[j] = prefetch_index[r];
          slot_next[j] = prefetch_slot[r];
        end else begin
          popped_next[j] = popped_q[j] || mark_hit[j];
          index_next[j] = index_q[j];
          slot_next[j] = slot_q[j];
        end
      end
    end

    assign depth_next = depth_q - 4'(pop_here) + 4'(push_here);
    assign outstanding_next = !clear_here && (outstanding_q || pop_here);

    // prefetch view of the ray, from its current registers
    always_comb begin
      used = '0;
      free_pick = '0;
      covered = '0;
      found = 1'b0;
      top_free = '0;
      for (int j = RECORDS - 1; j >= 0; j--) begin
        if (state_q[j] == REC_FREE) begin
          free_pick = 2'(j);
        end
      end
      for (int j = 0; j < RECORDS; j++) begin
        if (state_q[j] != REC_FREE) begin
          used = used + 3'd1;
        end
        if (state_q[j] != REC_FREE && !popped_q[j]) begin
          covered[index_q[j]] = 1'b1;
        end
      end
      window_low = $signed({1'b0, depth_q}) - $signed({1'b0, cfg_scan_distance});
      for (int i = 0; i < 8; i++) begin
        window[i] = 4'(i) < depth_q && $signed(5'(i)) >= window_low;
      end
      candidates = window & ~covered;
      for (int i = 0; i < 8; i++) begin
        if (candidates[i]) begin
          top_free = 3'(i);
        end
      end
      found = |candidates;
    end

    assign credit = used < cfg_credit_limit;

    // deepest held line, by comparing the records in pairs rather than in a chain
    always_comb begin
      for (int j = 0; j < RECORDS; j++) begin
        held[j] = state_q[j] == REC_HELD && !popped_q[j];
      end
      for (int j = 0; j < RECORDS; j++) begin
        deepest[j] = held[j];
        for (int k = 0; k < RECORDS; k++) begin
          if (k < j) begin
            deepest[j] = deepest[j] && !(held[k] && index_q[k] <= index_q[j]);
          end
          if (k > j) begin
            deepest[j] = deepest[j] && !(held[k] && index_q[k] < index_q[j]);
          end
        end
      end
      held_pick = '0;
      held_depth = '0;
      above_held = '0;
      for (int j = 0; j < RECORDS; j++) begin
        held_pick = held_pick | (deepest[j] ? 2'(j) : 2'd0);
        held_depth = held_depth | (deepest[j] ? index_q[j] : 3'd0);
        for (int i = 0; i < 8; i++) begin
          above_held[i] = above_held[i] || (held[j] && 3'(i) > index_q[j]);
        end
      end
    end

    // the top candidate lies above a held line exactly when some candidate does
    assign held_below = |(candidates & above_held);

    assign held_any = |held;

    assign changed[r] = pop_here || push_here || (replay_probe && replay_ray == 6'(r)) || issue_here || (|return_hit) || (|written_hit);
    // gate enable from early signals, a superset of the events that change the ray
    assign probe_here = (pop_probe && pop_select[r]) || (push_probe && push_select[r]) || (replay_probe && replay_ray == 6'(r)) || issue_probe[r];
    assign ray_enable = reset || cfg_changed || touched_q || probe_here || (|return_hit) || buffer_here || clear_here;

    npf_clock_gate u_gate (
      .clk       (clk),
      .enable    (ray_enable),
      .scan_en   (scan_en),
      .gated_clk (ray_clk)
    );

    always_ff @(posedge ray_clk) begin
      if (reset) begin
        depth_q <= '0;
        outstanding_q <= 1'b0;
        state_q <= '0;
      end else begin
        depth_q <= depth_next;
        outstanding_q <= outstanding_next;
        state_q <= state_next;
      end
    end

    always_ff @(posedge ray_clk) begin
      index_q <= index_next;
      slot_q <= slot_next;
      popped_q <= popped_next;
      eligible_q <= cfg_enable && found && (credit || held_below);
    end

    // After a change, eligibility and the views that lanes and the issue stage registered are a
    // cycle behind the records.
    always_ff @(posedge clk) begin
      if (reset) begin
        touched_q <= 1'b0;
      end else begin
        touched_q <= changed[r];
      end
    end

    assign depth[r] = depth_q;
    assign outstanding[r] = outstanding_q;
    assign record_state[r] = state_q;
    assign record_index[r] = index_q;
    assign record_slot[r] = slot_q;
    assign record_popped[r] = popped_q;
    assign touched[r] = touched_q;
    assign eligible[r] = eligible_q;
    assign candidate_index[r] = top_free;
    assign has_credit[r] = credit;
    assign free_record[r] = free_pick;
    assign held_valid[r] = held_any;
    assign held_record[r] = held_pick;
    assign held_index[r] = held_depth;
    assign takeover[r] = held_below;
    assign rir_hits[r] = return_hit;
    assign top_found[r] = top_any;
    assign top_state[r] = top_state_here;
    assign top_record[r] = top_pick;
    assign top_slot[r] = top_slot_here;
    assign top_return[r] = top_return_here;
    assign top_buffer[r] = top_buffer_here;
    assign nonempty[r] = depth_q != 4'd0;
    assign awaiting[r] = (state_q[0] == REC_REQUESTED) || (state_q[1] == REC_REQUESTED) || (state_q[2] == REC_REQUESTED) || (state_q[3] == REC_REQUESTED);

    // live records stay below the top, one popped record at most
    for (genvar j = 0; j < RECORDS; j++) begin : g_record
      assert property (@(posedge clk) disable iff (reset || !rst_n) state_q[j] == REC_FREE || popped_q[j] || 4'(index_q[j]) < depth_q);
    end
    assert property (@(posedge clk) disable iff (reset || !rst_n) $countones(popped_q & {state_q[3] != REC_FREE, state_q[2] != REC_FREE, state_q[1] != REC_FREE, state_q[0] != REC_FREE}) <= 1);
    assert property (@(posedge clk) disable iff (reset || !rst_n) depth_q <= 4'd8);
    assert property (@(posedge clk) disable iff (reset || !rst_n) !(clear_here && pop_here));
    assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(top));
    assert property (@(posedge clk) disable iff (reset || !rst_n) pop_here == (pop_commit && pop_select[r]));
    assert property (@(posedge clk) disable iff (reset || !rst_n) push_here == (push_commit && push_select[r]));
    assert property (@(posedge clk) disable iff (reset || !rst_n) !pop_here || (pop_free_here == pop_free && pop_mark_here == pop_mark && (!(pop_free || pop_mark) || top_pick == pop_record)));
    assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(deepest));
    assert property (@(posedge clk) disable iff (reset || !rst_n) held_any == (|deepest));
    assert property (@(posedge clk) disable iff (reset || !rst_n) !changed[r] || ray_enable);
    assert property (@(posedge clk) disable iff (reset || !rst_n) !(demand_hit[r] && prefetch_hit[r]));
  end

  // owner of the slot in the return input register, found per bank for the bank's write enable
  always_comb begin
    rir_match = '0;
    rir_ray = '0;
    rir_record = '0;
    for (int r = 0; r < RAYS; r++) begin
      for (int j = 0; j < RECORDS; j++) begin
        rir_match[r % BANKS] = rir_match[r % BANKS] || rir_hits[r][j];
        rir_ray = rir_ray | (rir_hits[r][j] ? 6'(r) : 6'd0);
        rir_record = rir_record | (rir_hits[r][j] ? 2'(j) : 2'd0);
      end
    end
  end

  assign occupied = |nonempty;

  // banks with a line requested
  always_comb begin
    bank_awaiting = '0;
    for (int r = 0; r < RAYS; r++) begin
      bank_awaiting[r % BANKS] = bank_awaiting[r % BANKS] || awaiting[r];
    end
  end

  assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(rir_hits));

endmodule
