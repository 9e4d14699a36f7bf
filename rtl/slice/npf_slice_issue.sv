module npf_slice_issue
  import npf_slice_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,
  input  logic                               rst_n,
  input  logic                               rst_sync_n,
  input  logic                               cfg_enable,
  input  logic                               cfg_changed,
  input  logic                               demand_credit,
  input  logic                               prefetch_credit,

  input  logic [RAYS-1:0]                    touched,
  input  logic [RAYS-1:0]                    has_credit,
  input  logic [RAYS-1:0][1:0]               free_record,
  input  logic [RAYS-1:0]                    held_valid,
  input  logic [RAYS-1:0][1:0]               held_record,
  input  logic [RAYS-1:0][RECORDS-1:0][5:0]  record_slot,

  input  logic [PENDING-1:0]                 demand_ready,
  input  logic [PENDING-1:0][5:0]            pending_ray,
  input  logic [PENDING-1:0][63:0]           pending_entry,

  input  logic [LANES-1:0]                   offer,
  input  logic [LANES-1:0][5:0]              offer_ray,
  input  logic [LANES-1:0][2:0]              offer_index,
  input  logic [LANES-1:0][47:0]             offer_address,
  input  logic [LANES-1:0]                   offer_credit,
  input  logic [LANES-1:0][1:0]              offer_free_record,
  input  logic [LANES-1:0]                   offer_takeover,
  input  logic [LANES-1:0][1:0]              offer_held_record,
  input  logic [LANES-1:0][5:0]              offer_held_slot,

  input  logic [BANKS-1:0]                   first_valid,
  input  logic [BANKS-1:0][5:0]              first_slot,

  output logic [LANES-1:0]                   granted,
  output logic                               demand_probe,
  output logic                               demand_issue,
  output logic [2:0]                         demand_index,
  output logic [RAYS-1:0]                    issue_probe,
  output logic [RAYS-1:0]                    demand_hit,
  output logic [1:0]                         demand_record,
  output logic [5:0]                         demand_slot,
  output logic [RAYS-1:0]                    prefetch_hit,
  output logic [RAYS-1:0][1:0]               prefetch_record,
  output logic [RAYS-1:0][2:0]               prefetch_index,
  output logic [RAYS-1:0][5:0]               prefetch_slot,
  output logic [BANKS-1:0]                   alloc_take,
  output logic [BANKS-1:0]                   alloc_probe,

  output logic                               req_valid,
  output logic                               req_demand,
  output logic [47:0]                        req_addr,
  output logic [7:0]                         req_tag,
  output logic                               busy
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  // demand: a pending entry is chosen, then its ray's view is registered, then it issues
  logic [PENDING-1:0]    demand_choice;
  logic [2:0]            demand_pointer;
  logic                  pick_found;
  logic [2:0]            pick_index;
  logic                  upper_found;
  logic [2:0]            upper_index;
  logic [2:0]            lower_index;
  logic                  choice_valid;
  logic [2:0]            choice_index;
  logic [5:0]            choice_ray;
  logic                  selected_clk;

  logic                  selected_valid;
  logic [2:0]            selected_index;
  logic [5:0]            selected_ray;
  logic [47:0]           selected_address;
  logic                  selected_credit;
  logic [1:0]            selected_free;
  logic                  selected_held;
  logic [1:0]            selected_held_record;
  logic [5:0]            selected_held_slot;
  logic                  selected_stale;
  logic [11:0]           selected_part;
  logic [RAYS-1:0]       selected_here;
  logic                  selected_touched;
  logic [1:0]            selected_bank;
  logic                  demand_ok;

  // prefetch arbitration
  logic [LANES-1:0]      lane_ok;
  logic [LANE_BITS-1:0]  lane_pointer;
  logic                  lane_found;
  logic [LANE_BITS-1:0]  lane_pick;
  logic                  lane_upper_found;
  logic [LANE_BITS-1:0]  lane_upper;
  logic [LANE_BITS-1:0]  lane_lower;

  logic [1:0]            demand_count;
  logic [2:0]            prefetch_count;
  logic [LANES-1:0][1:0] lane_record;
  logic [LANES-1:0][5:0] lane_slot;
  logic [RAYS-1:0]       issue_hit;
  logic                  issue_valid;
  logic                  issue_demand;
  logic [1:0]            issue_bank;
  logic [5:0]            issue_slot;
  logic [47:0]           issue_address;
  logic                  request_probe;
  logic                  request_clk;

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      demand_choice[i] = demand_ready[i] && !(choice_valid && choice_index == 3'(i)) && !(selected_valid && selected_index == 3'(i));
    end
  end

  always_comb begin
    pick_found = 1'b0;
    upper_found = 1'b0;
    upper_index = '0;
    lower_index = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (demand_choice[i]) begin
        pick_found = 1'b1;
        lower_index = 3'(i);
        if (3'(i) > demand_pointer) begin
          upper_found = 1'b1;
          upper_index = 3'(i);
        end
      end
    end
    pick_index = upper_found ? upper_index : lower_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= 1'b0;
      selected_valid <= 1'b0;
      demand_pointer <= '0;
    end else begin
      choice_valid <= pick_found;
      selected_valid <= choice_valid;
      if (pick_found) begin
        demand_pointer <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found) begin
      choice_index <= pick_index;
      choice_ray <= pending_ray[pick_index];
    end
  end

  npf_clock_gate u_selected_gate (
    .clk       (clk),
    .enable    (choice_valid),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  // the view holds when the ray is not touched in this cycle or the next
  always_ff @(posedge selected_clk) begin
    selected_index <= choice_index;
    selected_ray <= choice_ray;
    selected_address <= pending_entry[choice_index][63:16];
    selected_credit <= has_credit[choice_ray];
    selected_free <= free_record[choice_ray];
    selected_held <= held_valid[choice_ray];
    selected_held_record <= held_record[choice_ray];
    selected_held_slot <= record_slot[choice_ray][held_record[choice_ray]];
    selected_stale <= touched[choice_ray] || cfg_changed;
    selected_part <= {4'(1) << choice_ray[5:4], 4'(1) << choice_ray[3:2], 4'(1) << choice_ray[1:0]};
  end

  // The selected ray is also kept decoded in three parts, which select its touched bit and
  // its strobes in two gate levels.
  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      selected_here[r] = selected_part[8 + r / 16] && selected_part[4 + r / 4 % 4] && selected_part[r % 4];
    end
  end

  assign selected_touched = |(touched & selected_here);

  // demand: a free credit takes a new slot, otherwise the deepest held line gives way
  assign selected_bank = selected_ray[1:0];
  assign demand_ok = selected_valid && !selected_stale && !selected_touched && !cfg_changed && demand_count != 2'd0 && (selected_credit ? first_valid[selected_bank] : selected_held);

  // prefetch: a free credit, or a held line deeper than the candidate
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ok[l] = offer[l] && cfg_enable && prefetch_count != 3'd0 && (offer_credit[l] ? first_valid[offer_ray[l][1:0]] : offer_takeover[l]);
    end
  end

  always_comb begin
    lane_found = 1'b0;
    lane_upper_found = 1'b0;
    lane_upper = '0;
    lane_lower = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_ok[l]) begin
        lane_found = 1'b1;
        lane_lower = LANE_BITS'(l);
        if (LANE_BITS'(l) > lane_pointer) begin
          lane_upper_found = 1'b1;
          lane_upper = LANE_BITS'(l);
        end
      end
    end
    lane_pick = lane_upper_found ? lane_upper : lane_lower;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      granted[l] = !demand_ok && lane_found && lane_pick == LANE_BITS'(l);
    end
  end

  // A free credit takes a new record and the first free slot, otherwise the held line gives
  // way. Each source's record and slot are ready before the grant.
  assign demand_record = selected_credit ? selected_free : selected_held_record;
  assign demand_slot = selected_credit ? first_slot[selected_bank] : selected_held_slot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_record[l] = offer_credit[l] ? offer_free_record[l] : offer_held_record[l];
      lane_slot[l] = offer_credit[l] ? first_slot[offer_ray[l][1:0]] : offer_held_slot[l];
    end
  end

  // per-ray strobes and fields are formed per source, so the ray decode is off the grant path
  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      issue_probe[r] = selected_valid && selected_here[r];
      demand_hit[r] = demand_ok && selected_here[r];
      prefetch_hit[r] = 1'b0;
      prefetch_record[r] = '0;
      prefetch_index[r] = '0;
      prefetch_slot[r] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (r % BANKS % LANES == l) begin
          issue_probe[r] = issue_probe[r] || (offer[l] && offer_ray[l] == 6'(r));
          prefetch_hit[r] = granted[l] && offer_ray[l] == 6'(r);
          prefetch_record[r] = lane_record[l];
          prefetch_index[r] = offer_index[l];
          prefetch_slot[r] = lane_slot[l];
        end
      end
    end
  end

  assign issue_hit = demand_hit | prefetch_hit;

  // the first free slot of a bank is taken by an issue with a free credit
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_probe[b] = selected_valid && selected_bank == 2'(b);
      alloc_take[b] = demand_ok && selected_credit && selected_bank == 2'(b);
      for (int l = 0; l < LANES; l++) begin
        alloc_probe[b] = alloc_probe[b] || (offer[l] && offer_ray[l][1:0] == 2'(b));
        alloc_take[b] = alloc_take[b] || (granted[l] && offer_credit[l] && offer_ray[l][1:0] == 2'(b));
      end
    end
  end

  // the request
  assign issue_valid = demand_ok || lane_found;
  assign issue_demand = demand_ok;
  assign issue_bank = demand_ok ? selected_bank : offer_ray[lane_pick][1:0];
  assign issue_address = demand_ok ? selected_address : offer_address[lane_pick];
  assign issue_slot = demand_ok ? demand_slot : lane_slot[lane_pick];

  assign demand_probe = selected_valid;
  assign demand_issue = demand_ok;
  assign demand_index = selected_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_pointer <= '0;
    end else if (lane_found && !demand_ok) begin
      lane_pointer <= lane_pick;
    end
  end

  // node cache queue credits
  always_ff @(posedge clk) begin
    if (reset) begin
      demand_count <= 2'd2;
      prefetch_count <= 3'd4;
    end else begin
      demand_count <= demand_count + 2'(demand_credit) - 2'(demand_ok);
      prefetch_count <= prefetch_count + 3'(prefetch_credit) - 3'(lane_found && !demand_ok);
    end
  end

  // request output register
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue_valid;
    end
  end

  assign request_probe = selected_valid || (|offer);

  npf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_probe),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (issue_valid) begin
      req_demand <= issue_demand;
      req_addr <= issue_address;
      req_tag <= {issue_bank, issue_slot};
    end
  end

  assign busy = choice_valid || selected_valid || req_valid;

  assert property (@(posedge clk) disable iff (reset || !rst_n) demand_count <= 2'd2);
  assert property (@(posedge clk) disable iff (reset || !rst_n) prefetch_count <= 3'd4);
  assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(granted));
  assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(issue_hit));
  assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(alloc_take));
  assert property (@(posedge clk) disable iff (reset || !rst_n) !selected_valid || selected_here == RAYS'(1) << selected_ray);
  assert property (@(posedge clk) disable iff (reset || !rst_n) (issue_hit & ~issue_probe) == '0);

endmodule
