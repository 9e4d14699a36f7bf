module npf_slice_lane
  import npf_slice_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,
  input  logic                               rst_n,
  input  logic                               cfg_enable,
  input  logic                               cfg_changed,

  input  logic [RAYS-1:0]                    eligible,
  input  logic [RAYS-1:0][2:0]               candidate_index,
  input  logic [RAYS-1:0]                    touched,
  input  logic [RAYS-1:0]                    has_credit,
  input  logic [RAYS-1:0][1:0]               free_record,
  input  logic [RAYS-1:0]                    held_valid,
  input  logic [RAYS-1:0][1:0]               held_record,
  input  logic [RAYS-1:0][2:0]               held_index,
  input  logic [RAYS-1:0]                    takeover,
  input  logic [RAYS-1:0][RECORDS-1:0][5:0]  record_slot,

  input  logic                               pop_valid,
  input  logic [RAYS-1:0]                    pop_select,
  input  logic                               push_valid,
  input  logic [RAYS-1:0]                    push_select,
  input  logic [3:0]                         pop_target,

  input  logic [3:0][63:0]                   read_data,
  input  logic                               granted,

  output logic                               read,
  output logic [5:0]                         read_ray,
  output logic [2:0]                         read_index,

  output logic                               offer,
  output logic [5:0]                         offer_ray,
  output logic [2:0]                         offer_index,
  output logic [47:0]                        offer_address,
  output logic                               offer_credit,
  output logic [1:0]                         offer_free_record,
  output logic                               offer_takeover,
  output logic [1:0]                         offer_held_record,
  output logic [5:0]                         offer_held_slot,
  output logic                               busy
);

  // a lane serves one or two macros, its rays are interleaved by macro
  localparam int MACROS = (LANE + LANES < 4) ? 2 : 1;
  localparam int COUNT = 16 * MACROS;
  localparam int WIDTH = (MACROS == 2) ? 5 : 4;

  function automatic logic [5:0] member_ray(input int k);
    int macro;
    int group;
    if (MACROS == 2) begin
      macro = (k % 2 == 1) ? LANE + LANES : LANE;
      group = k / 2;
    end else begin
      macro = LANE;
      group = k;
    end
    return 6'(group * 4 + macro);
  endfunction

  logic [COUNT-1:0][5:0]   ray_of;
  logic [COUNT-1:0]        member_eligible;
  logic [COUNT-1:0]        member_touched;
  logic [COUNT-1:0]        member_hit;
  logic [COUNT-1:0][2:0]   member_index;
  logic [COUNT-1:0]        member_credit;
  logic [COUNT-1:0][1:0]   member_free;
  logic [COUNT-1:0]        member_held;
  logic [COUNT-1:0][1:0]   member_held_record;
  logic [COUNT-1:0][2:0]   member_held_index;
  logic [COUNT-1:0]        member_takeover;
  logic [COUNT-1:0][5:0]   member_held_slot;
  logic [COUNT-1:0]        available;

  logic                    lane_active;
  logic                    lane_clk;
  logic                    address_clk;

  logic                    pick_valid;
  logic [WIDTH-1:0]        pick;
  logic [WIDTH-1:0]        pointer;
  logic                    next_valid;
  logic [WIDTH-1:0]        next_pick;
  logic [COUNT-1:0]        above;
  logic [6:0]              upper_first;
  logic [6:0]              lower_first;
  logic                    upper_found;
  logic                    lower_found;
  logic [WIDTH-1:0]        upper_pick;
  logic [WIDTH-1:0]        lower_pick;
  logic                    pick_live;
  logic                    pick_update;

  logic                    offer_valid;
  logic [WIDTH-1:0]        offer_member;
  logic                    offer_fresh;
  logic                    offer_stale;
  logic [47:0]             offer_address_q;
  logic                    offer_hit_now;
  logic                    offer_drop;
  logic                    offer_blocked;
  logic                    offer_leaving;
  logic                    pick_hit_now;
  logic [12:0]             pick_view;
  logic [12:0]             offer_view;
  logic [12:0]             view;
  logic                    view_fresh;

  for (genvar k = 0; k < COUNT; k++) begin : g_member
    assign ray_of[k] = member_ray(k);
    assign member_eligible[k] = eligible[member_ray(k)];
    assign member_touched[k] = touched[member_ray(k)];
    assign member_hit[k] = (pop_valid && pop_select[member_ray(k)]) || (push_valid && push_select[member_ray(k)]);
    assign member_index[k] = candidate_index[member_ray(k)];
    assign member_credit[k] = has_credit[member_ray(k)];
    assign member_free[k] = free_record[member_ray(k)];
    assign member_held[k] = held_valid[member_ray(k)];
    assign member_held_record[k] = held_record[member_ray(k)];
    assign member_held_index[k] = held_index[member_ray(k)];
    assign member_takeover[k] = takeover[member_ray(k)];
    assign member_held_slot[k] = record_slot[member_ray(k)][held_record[member_ray(k)]];
    assign available[k] = member_eligible[k] && !member_touched[k] && !(pick_valid && pick == WIDTH'(k)) && !(offer_valid && offer_member == WIDTH'(k));
  end

  // round robin over the lane's rays, chosen a cycle before the read
  assign above = available & ~((COUNT'(2) << pointer) - COUNT'(1));
  assign upper_first = lowest_set(64'(above));
  assign lower_first = lowest_set(64'(available));
  assign upper_found = upper_first[6];
  assign upper_pick = upper_first[WIDTH-1:0];
  assign lower_found = lower_first[6];
  assign lower_pick = lower_first[WIDTH-1:0];
  assign next_valid = lower_found && !cfg_changed;
  assign next_pick = upper_found ? upper_pick : lower_pick;

  // read when the pop leaves the macro free and the offer register is free
  assign read_ray = ray_of[pick];
  assign read_index = member_index[pick];
  assign pick_live = pick_valid && member_eligible[pick] && !member_touched[pick] && !cfg_changed;
  assign pick_hit_now = member_hit[pick];
  assign offer_ray = ray_of[offer_member];
  assign offer_hit_now = member_hit[offer_member];
  // An offer whose ray has neither a free credit nor a held line to give way can issue only
  // after a change of the ray, which may never come, so it leaves the lane.
  assign offer_blocked = view_fresh && !member_touched[offer_member] && !offer_credit && !offer_takeover;
  assign offer_drop = offer_valid && (offer_stale || offer_hit_now || !cfg_enable || offer_blocked);
  assign offer_leaving = granted || offer_drop;
  assign read = pick_live && !pop_target[read_ray[1:0]] && (!offer_valid || offer_leaving);
  assign pick_update = !pick_valid || read || !pick_live;

  // lane clock runs while it has a ray to scan or a candidate
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_active <= 1'b1;
    end else begin
      lane_active <= ((|available) && !cfg_changed) || pick_valid || offer_valid;
    end
  end

  npf_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_active),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pointer <= '0;
      offer_valid <= 1'b0;
    end else begin
      if (pick_update) begin
        pick_valid <= next_valid;
      end
      if (pick_update && next_valid) begin
        pointer <= next_pick;
      end
      if (read) begin
        offer_valid <= 1'b1;
      end else if (offer_leaving) begin
        offer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pick_update) begin
      pick <= next_pick;
    end
    if (read) begin
      offer_member <= pick;
      offer_index <= read_index;
      offer_fresh <= 1'b1;
      offer_stale <= pick_hit_now;
    end else begin
      offer_fresh <= 1'b0;
      offer_stale <= offer_stale || offer_hit_now;
    end
  end

  // the macro holds the entry for one cycle only
  npf_clock_gate u_address_gate (
    .clk       (lane_clk),
    .enable    (offer_fresh),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    offer_address_q <= offer_address;
  end

  assign offer_address = offer_fresh ? read_data[offer_ray[1:0]][63:16] : offer_address_q;

  // The candidate's view of its ray is registered a cycle ahead. It holds for the issue cycle
  // when the ray was not touched in either cycle. The views of the pick and of the offer are
  // both formed, and the read, which waits for the grant, only chooses between them.
  // At the read the candidate is the ray's own, whose takeover test the ray has made. A
  // waiting offer compares its index, since a demand may have moved the ray's candidate.
  assign pick_view = {member_touched[pick], member_credit[pick], member_free[pick], member_takeover[pick],
                      member_held_record[pick], member_held_slot[pick]};
  assign offer_view = {member_touched[offer_member], member_credit[offer_member], member_free[offer_member],
                       member_held[offer_member] && member_held_index[offer_member] < offer_index,
                       member_held_record[offer_member], member_held_slot[offer_member]};
  assign view = read ? pick_view : offer_view;

  always_ff @(posedge lane_clk) begin
    view_fresh <= !view[12] && !cfg_changed;
    {offer_credit, offer_free_record, offer_takeover, offer_held_record, offer_held_slot} <= view[11:0];
  end

  assign offer = offer_valid && view_fresh && !offer_stale && !offer_hit_now && cfg_enable && !member_touched[offer_member] && !cfg_changed;

  assign busy = pick_valid || offer_valid;

  assert property (@(posedge clk) disable iff (reset || !rst_n) !(granted && !offer));
  assert property (@(posedge clk) disable iff (reset || !rst_n) !(pick_valid || offer_valid) || lane_active);

endmodule
