module npf_slice_pending
  import npf_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          rst_n,

  input  logic                          alloc_probe,
  input  logic                          alloc,
  input  logic [1:0]                    alloc_state,
  input  logic [5:0]                    alloc_ray,
  input  logic [1:0]                    alloc_record,
  input  logic [5:0]                    alloc_slot,
  output logic [2:0]                    alloc_index,

  input  logic                          load,
  input  logic [2:0]                    load_index,
  input  logic [63:0]                   load_entry,

  input  logic                          rir_valid,
  input  logic [1:0]                    rir_bank,
  input  logic [5:0]                    rir_slot,

  input  logic                          demand_probe,
  input  logic [2:0]                    demand_probe_index,
  input  logic                          demand_issue,
  input  logic [2:0]                    demand_index,
  input  logic [1:0]                    demand_record,
  input  logic [5:0]                    demand_slot,

  input  logic                          replay_probe,
  input  logic                          replay_deliver,

  output logic                          ready_any,
  output logic [2:0]                    ready_index,
  output logic [5:0]                    ready_ray,
  output logic [1:0]                    ready_record,
  output logic [5:0]                    ready_slot,

  output logic [PENDING-1:0]            demand_ready,
  output logic [PENDING-1:0][5:0]       entry_ray,
  output logic [PENDING-1:0][63:0]      entry_data,
  output logic                          replay_request,
  output logic                          busy
);

  logic [PENDING-1:0][1:0]  state;
  logic [PENDING-1:0][1:0]  state_next;
  logic [PENDING-1:0][1:0]  entry_record;
  logic [PENDING-1:0][5:0]  entry_slot;
  logic [PENDING-1:0]       ready;
  logic [PENDING-1:0]       ready_next;
  logic [PENDING-1:0]       arrive;
  logic                     ready_many;
  logic                     replay_next;
  logic [PENDING-1:0]       used;
  logic                     space;
  logic [2:0]               replay_pointer;
  logic                     ready_upper;
  logic [2:0]               ready_lower_index;
  logic [2:0]               ready_upper_index;

  // free entry for the next pop without its line
  always_comb begin
    space = 1'b0;
    alloc_index = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (state[i] == PEND_FREE) begin
        space = 1'b1;
        alloc_index = 3'(i);
      end
    end
  end

  // A replay takes the next ready entry after the one replayed last, so that under load a
  // ready entry waits for seven others at most.
  always_comb begin
    ready_any = 1'b0;
    ready_upper = 1'b0;
    ready_lower_index = '0;
    ready_upper_index = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (state[i] == PEND_READY) begin
        ready_any = 1'b1;
        ready_lower_index = 3'(i);
        if (3'(i) > replay_pointer) begin
          ready_upper = 1'b1;
          ready_upper_index = 3'(i);
        end
      end
    end
    ready_index = ready_upper ? ready_upper_index : ready_lower_index;
  end

  // a token that a forced bank stops leaves the turn with its entry
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_pointer <= 3'(PENDING - 1);
    end else if (replay_deliver) begin
      replay_pointer <= ready_index;
    end
  end

  assign ready_ray = entry_ray[ready_index];
  assign ready_record = entry_record[ready_index];
  assign ready_slot = entry_slot[ready_index];

  for (genvar i = 0; i < PENDING; i++) begin : g_entry
    logic alloc_here;
    logic take_here;
    logic load_here;
    logic arrive_here;
    logic demand_here;
    logic free_here;
    logic probe_here;
    logic entry_enable;
    logic entry_clk;
    logic data_clk;
    logic [1:0] state_q;
    logic [5:0] ray_q;
    logic [1:0] record_q;
    logic [5:0] slot_q;
    logic [63:0] data_q;

    assign alloc_here = alloc && alloc_index == 3'(i);
    assign load_here = load && load_index == 3'(i);
    // the waiting entry's record owns its slot, so the return register's tag names it
    assign arrive_here = state[i] == PEND_WAITING && rir_valid && rir_bank == entry_ray[i][1:0] && rir_slot == entry_slot[i];
    assign demand_here = demand_issue && demand_index == 3'(i);
    assign free_here = replay_deliver && ready_index == 3'(i);

    always_comb begin
      if (free_here) begin
        state_next[i] = PEND_FREE;
      end else if (alloc_here) begin
        state_next[i] = alloc_state;
      end else if (demand_here) begin
        state_next[i] = PEND_WAITING;
      end else if (arrive_here) begin
        state_next[i] = PEND_READY;
      end else begin
        state_next[i] = state[i];
      end
    end

    // gate enable from early signals, a superset of the events above
    assign probe_here = (alloc_probe && alloc_index == 3'(i)) || (demand_probe && demand_probe_index == 3'(i)) || arrive_here || (replay_probe && ready_index == 3'(i));
    assign entry_enable = reset || probe_here;

    npf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        state_q <= PEND_FREE;
      end else begin
        state_q <= state_next[i];
      end
    end

    // The free entry takes every pop's fields, whether or not the pop allocates it, so that
    // the late decision only sets the state. A free entry's fields are never read.
    assign take_here = alloc_probe && space && alloc_index == 3'(i);

    always_ff @(posedge entry_clk) begin
      if (take_here) begin
        ray_q <= alloc_ray;
      end
      if (take_here || demand_here) begin
        record_q <= take_here ? alloc_record : demand_record;
        slot_q <= take_here ? alloc_slot : demand_slot;
      end
    end

    // the popped entry comes from the stack macro a cycle after the allocation
    npf_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (load_here),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= load_entry;
    end

    assign state[i] = state_q;
    assign entry_ray[i] = ray_q;
    assign entry_record[i] = record_q;
    assign entry_slot[i] = slot_q;
    assign entry_data[i] = data_q;

    assign demand_ready[i] = state[i] == PEND_DEMAND && !load_here;
    assign ready[i] = state[i] == PEND_READY;
    assign ready_next[i] = state_next[i] == PEND_READY;
    assign arrive[i] = arrive_here;
    assign used[i] = state[i] != PEND_FREE;
  end

  // Ready entries stay ready unless a replay frees the only one, since an allocation takes a
  // free entry, a demand a demand entry and an arrival a waiting one. Only the allocation of a
  // ready entry and the replay come late in the cycle.
  assign ready_many = (ready & (ready - PENDING'(1))) != '0;
  assign replay_next = (replay_deliver ? ready_many : (|ready)) || (alloc && alloc_state == PEND_READY) || (|arrive);

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_request <= 1'b0;
    end else begin
      replay_request <= replay_next;
    end
  end

  assign busy = |used;

  assert property (@(posedge clk) disable iff (reset || !rst_n) !(alloc && !space));
  assert property (@(posedge clk) disable iff (reset || !rst_n) replay_next == (|ready_next));
  assert property (@(posedge clk) disable iff (reset || !rst_n) !alloc || alloc_probe);
  assert property (@(posedge clk) disable iff (reset || !rst_n) !(replay_deliver && !(|ready)));
  assert property (@(posedge clk) disable iff (reset || !rst_n) !demand_issue || state[demand_index] == PEND_DEMAND);

  for (genvar i = 0; i < PENDING; i++) begin : g_probe
    assert property (@(posedge clk) disable iff (reset || !rst_n) state_next[i] == state[i] || g_entry[i].probe_here);
  end

  // one pending pop a ray
  for (genvar i = 0; i < PENDING; i++) begin : g_unique
    for (genvar j = i + 1; j < PENDING; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset || !rst_n) !(used[i] && used[j] && entry_ray[i] == entry_ray[j]));
    end
  end

endmodule
