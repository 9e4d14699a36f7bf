module npf_slice
  import npf_slice_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          cfg_enable,
  input  logic [2:0]    cfg_credit_limit,
  input  logic [3:0]    cfg_scan_distance,

  input  logic          wake,
  input  logic          push_valid,
  input  logic [5:0]    push_ray,
  input  logic [63:0]   push_entry,
  input  logic          pop_valid,
  input  logic [5:0]    pop_ray,
  input  logic          replay_valid,
  output logic          replay_request,
  output logic          pend_credit,

  input  logic          rsp_valid,
  input  logic [7:0]    rsp_tag,
  input  logic [511:0]  rsp_data,

  output logic          req_valid,
  output logic          req_demand,
  output logic [47:0]   req_addr,
  output logic [7:0]    req_tag,
  input  logic          demand_credit,
  input  logic          prefetch_credit,

  output logic          line_valid,
  output logic [5:0]    line_ray,
  output logic [63:0]   line_entry,
  output logic [511:0]  line_data,

  output logic          err_push_full,
  output logic          err_pop_empty,
  output logic          err_pop_early,
  output logic          rsp_dropped,
  output logic          resident
);

  // reset and clocks
  logic          rst_sync_n;
  logic          reset;
  logic          slice_active;
  logic          slice_clk;
  logic          input_clk;
  logic          busy;

  // input registers
  logic          wake_seen;
  logic          lookup_push;
  logic          lookup_pop;
  logic          lookup_replay;
  logic [5:0]    lookup_push_ray;
  logic [63:0]   lookup_push_entry;
  logic [5:0]    lookup_pop_ray;
  logic [RAYS-1:0] lookup_push_select;
  logic [RAYS-1:0] lookup_pop_select;
  logic          demand_credit_seen;
  logic          prefetch_credit_seen;
  logic          enable_setting;
  logic [2:0]    credit_setting;
  logic [3:0]    distance_setting;
  logic          enable_input;
  logic [2:0]    credit_input;
  logic [3:0]    distance_input;
  logic          cfg_changed;

  // ray table
  logic [RAYS-1:0][3:0]               depth;
  logic [RAYS-1:0]                    outstanding;
  logic [RAYS-1:0][RECORDS-1:0][1:0]  record_state;
  logic [RAYS-1:0][RECORDS-1:0][2:0]  record_index;
  logic [RAYS-1:0][RECORDS-1:0][5:0]  record_slot;
  logic [RAYS-1:0][RECORDS-1:0]       record_popped;
  logic [RAYS-1:0]                    top_found;
  logic [RAYS-1:0][1:0]               top_state;
  logic [RAYS-1:0][1:0]               top_record;
  logic [RAYS-1:0][5:0]               top_slot;
  logic [RAYS-1:0]                    top_return;
  logic [RAYS-1:0][1:0]               top_buffer;
  logic [RAYS-1:0]                    touched;
  logic [RAYS-1:0]                    eligible;
  logic [RAYS-1:0][2:0]               candidate_index;
  logic [RAYS-1:0]                    has_credit;
  logic [RAYS-1:0][1:0]               free_record;
  logic [RAYS-1:0]                    held_valid;
  logic [RAYS-1:0][1:0]               held_record;
  logic [RAYS-1:0][2:0]               held_index;
  logic [RAYS-1:0]                    takeover;
  logic                               occupied;

  // lookup
  logic          pop_commit;
  logic          pop_free;
  logic          pop_mark;
  logic [1:0]    pop_record;
  logic [2:0]    pop_index;
  logic          push_commit;
  logic [2:0]    push_index;
  logic          error_early;
  logic          error_empty;
  logic          error_full;
  logic [3:0]    pop_target;
  logic [BANKS-1:0] bank_target;
  logic          bank_read;
  logic [1:0]    read_bank;
  logic [5:0]    read_slot;
  logic          forward;
  logic          rir_taken;
  logic [1:0]    buffer_taken;
  logic          replay_deliver;
  logic          release_valid;
  logic          pend_alloc;
  logic [1:0]    pend_state;
  logic [5:0]    pend_slot;
  logic          deliver;
  logic [5:0]    deliver_ray;
  logic          pend_credit_next;

  // line store
  logic                    rir_valid;
  logic [1:0]              rir_bank;
  logic [5:0]              rir_slot;
  logic [BANKS-1:0]        rir_search_bank;
  logic [BANKS-1:0][5:0]   rir_search_slot;
  logic [BANKS-1:0]        rir_match;
  logic [BANKS-1:0]        bank_awaiting;
  logic [5:0]              rir_ray;
  logic [1:0]              rir_record;
  logic                    rir_written;
  logic [1:0]              buffer_valid;
  logic [1:0]              buffer_deliverable;
  logic [1:0][1:0]         buffer_bank;
  logic [1:0][5:0]         buffer_slot;
  logic [1:0][5:0]         buffer_ray;
  logic [1:0][1:0]         buffer_record;
  logic [1:0]              buffer_written;
  logic [BANKS-1:0]        bank_forced;
  logic [BANKS-1:0][511:0] bank_data;
  logic [511:0]            buffer_line;
  logic                    lines_busy;

  // pending table
  logic [2:0]                 alloc_index;
  logic                       load;
  logic [2:0]                 load_index;
  logic [63:0]                load_entry;
  logic                       ready_any;
  logic [2:0]                 ready_index;
  logic [5:0]                 ready_ray;
  logic [1:0]                 ready_record;
  logic [5:0]                 ready_slot;
  logic [PENDING-1:0]         demand_ready;
  logic [PENDING-1:0][5:0]    entry_ray;
  logic [PENDING-1:0][63:0]   entry_data;
  logic                       pending_busy;

  // stack
  logic                    pop_bypass;
  logic [3:0][63:0]        read_data;
  logic [63:0]             bypass_data;
  logic                    stack_busy;

  // lanes and issue
  logic [LANES-1:0]        lane_read;
  logic [LANES-1:0][5:0]   lane_ray;
  logic [LANES-1:0][2:0]   lane_index;
  logic [LANES-1:0]        offer;
  logic [LANES-1:0][5:0]   offer_ray;
  logic [LANES-1:0][2:0]   offer_index;
  logic [LANES-1:0][47:0]  offer_address;
  logic [LANES-1:0]        offer_credit;
  logic [LANES-1:0][1:0]   offer_free_record;
  logic [LANES-1:0]        offer_takeover;
  logic [LANES-1:0][1:0]   offer_held_record;
  logic [LANES-1:0][5:0]   offer_held_slot;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        granted;
  logic                    demand_issue;
  logic [2:0]              demand_index;
  logic                    demand_probe;
  logic [RAYS-1:0]         issue_probe;
  logic [RAYS-1:0]         demand_hit;
  logic [1:0]              demand_record;
  logic [5:0]              demand_slot;
  logic [RAYS-1:0]         prefetch_hit;
  logic [RAYS-1:0][1:0]    prefetch_record;
  logic [RAYS-1:0][2:0]    prefetch_index;
  logic [RAYS-1:0][5:0]    prefetch_slot;
  logic [BANKS-1:0]        alloc_take;
  logic [BANKS-1:0]        alloc_probe;
  logic                    issue_busy;

  // slots
  logic [BANKS-1:0]             first_valid;
  logic [BANKS-1:0][5:0]        first_slot;
  logic [BANKS-1:0][SLOTS-1:0]  slot_free;
  logic                         slots_busy;

  // delivery
  logic          clear_valid;
  logic [5:0]    clear_ray;
  logic          deliver_busy;

  npf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  assign reset = !rst_sync_n;

  // scan is stitched after the floorplan
  assign scan_out = '0;

  // input registers on the free-running clock
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_seen <= 1'b0;
      lookup_push <= 1'b0;
      lookup_pop <= 1'b0;
      lookup_replay <= 1'b0;
      demand_credit_seen <= 1'b0;
      prefetch_credit_seen <= 1'b0;
    end else begin
      wake_seen <= wake;
      lookup_push <= push_valid;
      lookup_pop <= pop_valid;
      lookup_replay <= replay_valid;
      demand_credit_seen <= demand_credit;
      prefetch_credit_seen <= prefetch_credit;
    end
  end

  npf_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (push_valid || pop_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // the rays are also kept one-hot, which selects the ray state without a binary mux tree
  always_ff @(posedge input_clk) begin
    lookup_push_ray <= push_ray;
    lookup_push_entry <= push_entry;
    lookup_pop_ray <= pop_ray;
    lookup_push_select <= RAYS'(1) << push_ray;
    lookup_pop_select <= RAYS'(1) << pop_ray;
  end

  // A settings change is applied a cycle after its capture, together with a registered flag
  // that holds the lanes and the issue stage for one cycle while every ray's prefetch view is
  // computed again. The flag is a register because it fans out to every ray and lane.
  always_ff @(posedge clk) begin
    enable_input <= cfg_enable;
    credit_input <= cfg_credit_limit;
    distance_input <= cfg_scan_distance;
    enable_setting <= enable_input;
    credit_setting <= credit_input;
    distance_setting <= distance_input;
    cfg_changed <= {enable_input, credit_input, distance_input} != {enable_setting, credit_setting, distance_setting};
  end

  // slice clock enable, one cycle ahead
  assign busy = lookup_push || lookup_pop || lookup_replay || occupied || lines_busy || pending_busy || stack_busy || (|lane_busy) || issue_busy || slots_busy || deliver_busy;

  always_ff @(posedge clk) begin
    slice_active <= reset || wake_seen || busy || demand_credit || prefetch_credit;
  end

  npf_clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (slice_active),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  npf_slice_rays u_rays (
    .clk               (slice_clk),
    .scan_en           (scan_en),
    .reset             (reset),
    .rst_n             (rst_n),
    .cfg_enable        (enable_setting),
    .cfg_credit_limit  (credit_setting),
    .cfg_scan_distance (distance_setting),
    .cfg_changed       (cfg_changed),
    .pop_probe         (lookup_pop),
    .pop_commit        (pop_commit),
    .pop_select        (lookup_pop_select),
    .pop_free          (pop_free),
    .pop_mark          (pop_mark),
    .pop_record        (pop_record),
    .push_probe        (lookup_push),
    .push_commit       (push_commit),
    .push_select       (lookup_push_select),
    .replay_probe      (lookup_replay && ready_any),
    .replay_free       (replay_deliver),
    .replay_ray        (ready_ray),
    .replay_record     (ready_record),
    .rir_valid         (rir_valid),
    .rir_search_bank   (rir_search_bank),
    .rir_search_slot   (rir_search_slot),
    .rir_written       (rir_written),
    .rir_match         (rir_match),
    .bank_awaiting     (bank_awaiting),
    .rir_ray           (rir_ray),
    .rir_record        (rir_record),
    .buffer_valid      (buffer_valid),
    .buffer_deliverable (buffer_deliverable),
    .buffer_bank       (buffer_bank),
    .buffer_slot       (buffer_slot),
    .buffer_ray        (buffer_ray),
    .buffer_record     (buffer_record),
    .buffer_written    (buffer_written),
    .bank_forced       (bank_forced),
    .issue_probe       (issue_probe),
    .demand_hit        (demand_hit),
    .demand_record     (demand_record),
    .demand_slot       (demand_slot),
    .prefetch_hit      (prefetch_hit),
    .prefetch_record   (prefetch_record),
    .prefetch_index    (prefetch_index),
    .prefetch_slot     (prefetch_slot),
    .clear_valid       (clear_valid),
    .clear_ray         (clear_ray),
    .depth             (depth),
    .outstanding       (outstanding),
    .record_state      (record_state),
    .record_index      (record_index),
    .record_slot       (record_slot),
    .record_popped     (record_popped),
    .top_found         (top_found),
    .top_state         (top_state),
    .top_record        (top_record),
    .top_slot          (top_slot),
    .top_return        (top_return),
    .top_buffer        (top_buffer),
    .touched           (touched),
    .eligible          (eligible),
    .candidate_index   (candidate_index),
    .has_credit        (has_credit),
    .free_record       (free_record),
    .held_valid        (held_valid),
    .held_record       (held_record),
    .held_index        (held_index),
    .takeover          (takeover),
    .occupied          (occupied)
  );

  npf_slice_lookup u_lookup (
    .clk             (slice_clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .pop_valid       (lookup_pop),
    .pop_ray         (lookup_pop_ray),
    .pop_select      (lookup_pop_select),
    .push_valid      (lookup_push),
    .push_ray        (lookup_push_ray),
    .push_select     (lookup_push_select),
    .replay_valid    (lookup_replay),
    .depth           (depth),
    .outstanding     (outstanding),
    .top_found       (top_found),
    .top_state       (top_state),
    .top_record      (top_record),
    .top_slot        (top_slot),
    .top_return      (top_return),
    .top_buffer      (top_buffer),
    .buffer_deliverable (buffer_deliverable),
    .buffer_bank     (buffer_bank),
    .buffer_slot     (buffer_slot),
    .bank_forced     (bank_forced),
    .ready_any       (ready_any),
    .ready_ray       (ready_ray),
    .ready_slot      (ready_slot),
    .pop_commit      (pop_commit),
    .pop_free        (pop_free),
    .pop_mark        (pop_mark),
    .pop_record      (pop_record),
    .pop_index       (pop_index),
    .push_commit     (push_commit),
    .push_index      (push_index),
    .error_early     (error_early),
    .error_empty     (error_empty),
    .error_full      (error_full),
    .bank_target     (bank_target),
    .bank_read       (bank_read),
    .read_bank       (read_bank),
    .read_slot       (read_slot),
    .forward         (forward),
    .rir_taken       (rir_taken),
    .buffer_taken    (buffer_taken),
    .replay_deliver  (replay_deliver),
    .release_valid   (release_valid),
    .pend_alloc      (pend_alloc),
    .pend_state      (pend_state),
    .pend_slot       (pend_slot),
    .deliver         (deliver),
    .deliver_ray     (deliver_ray),
    .pend_credit     (pend_credit_next)
  );

  // a pop holds its macro against the lanes whatever its outcome
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pop_target[m] = lookup_pop && lookup_pop_ray[1:0] == 2'(m);
    end
  end

  npf_slice_stack #(
    .LANES (LANES)
  ) u_stack (
    .clk         (slice_clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .rst_n       (rst_n),
    .pop_target  (pop_target),
    .pop_read    (pop_commit),
    .pop_ray     (lookup_pop_ray),
    .pop_index   (pop_index),
    .lane_read   (lane_read),
    .lane_ray    (lane_ray),
    .lane_index  (lane_index),
    .push_probe  (lookup_push),
    .push_commit (push_commit),
    .push_ray    (lookup_push_ray),
    .push_index  (push_index),
    .push_entry  (lookup_push_entry),
    .pop_bypass  (pop_bypass),
    .read_data   (read_data),
    .bypass_data (bypass_data),
    .busy        (stack_busy)
  );

  npf_slice_lines u_lines (
    .clk             (clk),
    .slice_clk       (slice_clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .rst_n           (rst_n),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rir_valid       (rir_valid),
    .rir_bank        (rir_bank),
    .rir_slot        (rir_slot),
    .rir_search_bank (rir_search_bank),
    .rir_search_slot (rir_search_slot),
    .rir_match       (rir_match),
    .bank_awaiting   (bank_awaiting),
    .rir_ray         (rir_ray),
    .rir_record      (rir_record),
    .rir_written     (rir_written),
    .buffer_valid    (buffer_valid),
    .buffer_deliverable (buffer_deliverable),
    .buffer_bank     (buffer_bank),
    .buffer_slot     (buffer_slot),
    .buffer_ray      (buffer_ray),
    .buffer_record   (buffer_record),
    .buffer_written  (buffer_written),
    .bank_forced     (bank_forced),
    .bank_target     (bank_target),
    .bank_read       (bank_read),
    .read_bank       (read_bank),
    .read_slot       (read_slot),
    .rir_taken       (rir_taken),
    .buffer_taken    (buffer_taken),
    .bank_data       (bank_data),
    .buffer_line     (buffer_line),
    .busy            (lines_busy)
  );

  npf_slice_pending u_pending (
    .clk            (slice_clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .rst_n          (rst_n),
    .alloc_probe    (lookup_pop),
    .alloc          (pend_alloc),
    .alloc_state    (pend_state),
    .alloc_ray      (lookup_pop_ray),
    .alloc_record   (pop_record),
    .alloc_slot     (pend_slot),
    .alloc_index    (alloc_index),
    .load           (load),
    .load_index     (load_index),
    .load_entry     (load_entry),
    .rir_valid      (rir_valid),
    .rir_bank       (rir_bank),
    .rir_slot       (rir_slot),
    .demand_probe   (demand_probe),
    .demand_probe_index (demand_index),
    .demand_issue   (demand_issue),
    .demand_index   (demand_index),
    .demand_record  (demand_record),
    .demand_slot    (demand_slot),
    .replay_probe   (lookup_replay),
    .replay_deliver (replay_deliver),
    .ready_any      (ready_any),
    .ready_index    (ready_index),
    .ready_ray      (ready_ray),
    .ready_record   (ready_record),
    .ready_slot     (ready_slot),
    .demand_ready   (demand_ready),
    .entry_ray      (entry_ray),
    .entry_data     (entry_data),
    .replay_request (replay_request),
    .busy           (pending_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    npf_slice_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk               (slice_clk),
      .scan_en           (scan_en),
      .reset             (reset),
      .rst_n             (rst_n),
      .cfg_enable        (enable_setting),
      .cfg_changed       (cfg_changed),
      .eligible          (eligible),
      .candidate_index   (candidate_index),
      .touched           (touched),
      .has_credit        (has_credit),
      .free_record       (free_record),
      .held_valid        (held_valid),
      .held_record       (held_record),
      .held_index        (held_index),
      .takeover          (takeover),
      .record_slot       (record_slot),
      .pop_valid         (lookup_pop),
      .pop_select        (lookup_pop_select),
      .push_valid        (lookup_push),
      .push_select       (lookup_push_select),
      .pop_target        (pop_target),
      .read_data         (read_data),
      .granted           (granted[l]),
      .read              (lane_read[l]),
      .read_ray          (lane_ray[l]),
      .read_index        (lane_index[l]),
      .offer             (offer[l]),
      .offer_ray         (offer_ray[l]),
      .offer_index       (offer_index[l]),
      .offer_address     (offer_address[l]),
      .offer_credit      (offer_credit[l]),
      .offer_free_record (offer_free_record[l]),
      .offer_takeover    (offer_takeover[l]),
      .offer_held_record (offer_held_record[l]),
      .offer_held_slot   (offer_held_slot[l]),
      .busy              (lane_busy[l])
    );
  end

  npf_slice_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk               (slice_clk),
    .scan_en           (scan_en),
    .reset             (reset),
    .rst_n             (rst_n),
    .rst_sync_n        (rst_sync_n),
    .cfg_enable        (enable_setting),
    .cfg_changed       (cfg_changed),
    .demand_credit     (demand_credit_seen),
    .prefetch_credit   (prefetch_credit_seen),
    .touched           (touched),
    .has_credit        (has_credit),
    .free_record       (free_record),
    .held_valid        (held_valid),
    .held_record       (held_record),
    .record_slot       (record_slot),
    .demand_ready      (demand_ready),
    .pending_ray       (entry_ray),
    .pending_entry     (entry_data),
    .offer             (offer),
    .offer_ray         (offer_ray),
    .offer_index       (offer_index),
    .offer_address     (offer_address),
    .offer_credit      (offer_credit),
    .offer_free_record (offer_free_record),
    .offer_takeover    (offer_takeover),
    .offer_held_record (offer_held_record),
    .offer_held_slot   (offer_held_slot),
    .first_valid       (first_valid),
    .first_slot        (first_slot),
    .granted           (granted),
    .demand_probe      (demand_probe),
    .demand_issue      (demand_issue),
    .demand_index      (demand_index),
    .issue_probe       (issue_probe),
    .demand_hit        (demand_hit),
    .demand_record     (demand_record),
    .demand_slot       (demand_slot),
    .prefetch_hit      (prefetch_hit),
    .prefetch_record   (prefetch_record),
    .prefetch_index    (prefetch_index),
    .prefetch_slot     (prefetch_slot),
    .alloc_take        (alloc_take),
    .alloc_probe       (alloc_probe),
    .req_valid         (req_valid),
    .req_demand        (req_demand),
    .req_addr          (req_addr),
    .req_tag           (req_tag),
    .busy              (issue_busy)
  );

  npf_slice_slots u_slots (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .rst_n         (rst_n),
    .alloc_take    (alloc_take),
    .alloc_probe   (alloc_probe),
    .release_valid (release_valid),
    .release_bank  (read_bank),
    .release_slot  (read_slot),
    .first_valid   (first_valid),
    .first_slot    (first_slot),
    .slot_free     (slot_free),
    .busy          (slots_busy)
  );

  npf_slice_deliver u_deliver (
    .clk          (slice_clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .rst_sync_n   (rst_sync_n),
    .deliver      (deliver),
    .deliver_pop  (lookup_pop),
    .deliver_ray  (deliver_ray),
    .forward      (forward),
    .read_bank    (read_bank),
    .ready_index  (ready_index),
    .stack_macro  (lookup_pop_ray[1:0]),
    .pop_bypass   (pop_bypass),
    .pend_alloc   (pend_alloc),
    .alloc_index  (alloc_index),
    .read_data    (read_data),
    .bypass_data  (bypass_data),
    .bank_data    (bank_data),
    .buffer_line  (buffer_line),
    .entry_data   (entry_data),
    .load         (load),
    .load_index   (load_index),
    .load_entry   (load_entry),
    .line_valid   (line_valid),
    .line_ray     (line_ray),
    .line_entry   (line_entry),
    .line_data    (line_data),
    .clear_valid  (clear_valid),
    .clear_ray    (clear_ray),
    .busy         (deliver_busy)
  );

  // status pulses and the residency level
  always_ff @(posedge slice_clk) begin
    if (reset) begin
      pend_credit <= 1'b0;
      err_push_full <= 1'b0;
      err_pop_empty <= 1'b0;
      err_pop_early <= 1'b0;
      rsp_dropped <= 1'b0;
      resident <= 1'b0;
    end else begin
      pend_credit <= pend_credit_next;
      err_push_full <= error_full;
      err_pop_empty <= error_empty;
      err_pop_early <= error_early;
      rsp_dropped <= rir_valid && !(|rir_match);
      resident <= busy;
    end
  end

  // a slot has one owner, and an owned slot is never on the free list
  // The owners are counted in a signal, so that the assertions sample them with the free list.
  logic [BANKS-1:0][SLOTS-1:0][2:0] slot_owners;

  always_comb begin
    slot_owners = '0;
    for (int r = 0; r < RAYS; r++) begin
      for (int j = 0; j < RECORDS; j++) begin
        if (record_state[r][j] != REC_FREE) begin
          slot_owners[r % BANKS][record_slot[r][j]] = slot_owners[r % BANKS][record_slot[r][j]] + 3'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slot_check
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assert property (@(posedge slice_clk) disable iff (reset || !rst_n) slot_owners[b][s] <= 3'd1);
      assert property (@(posedge slice_clk) disable iff (reset || !rst_n) slot_owners[b][s] == 3'd0 || !slot_free[b][s]);
    end
  end

  assert property (@(posedge clk) disable iff (reset || !rst_n) !(pop_valid && replay_valid));

  // The slice clock must stop once the slice has held no stack entry or pending pop and has seen
  // no transfer for eight cycles, which is what the idle power figure rests on.
  let slice_events = reset || occupied || (|outstanding) || wake || push_valid || pop_valid || replay_valid || rsp_valid
                     || demand_credit || prefetch_credit;

  slice_clock_stops : assert property (@(posedge clk) disable iff (!rst_n)
    !slice_active || slice_events || $past(slice_events, 1) || $past(slice_events, 2) || $past(slice_events, 3)
    || $past(slice_events, 4) || $past(slice_events, 5) || $past(slice_events, 6) || $past(slice_events, 7)
    || $past(slice_events, 8));

endmodule
