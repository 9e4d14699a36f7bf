module npf_slice_lookup
  import npf_slice_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               rst_n,

  input  logic                               pop_valid,
  input  logic [5:0]                         pop_ray,
  input  logic [RAYS-1:0]                    pop_select,
  input  logic                               push_valid,
  input  logic [5:0]                         push_ray,
  input  logic [RAYS-1:0]                    push_select,
  input  logic                               replay_valid,

  input  logic [RAYS-1:0][3:0]               depth,
  input  logic [RAYS-1:0]                    outstanding,
  input  logic [RAYS-1:0]                    top_found,
  input  logic [RAYS-1:0][1:0]               top_state,
  input  logic [RAYS-1:0][1:0]               top_record,
  input  logic [RAYS-1:0][5:0]               top_slot,
  input  logic [RAYS-1:0]                    top_return,
  input  logic [RAYS-1:0][1:0]               top_buffer,

  input  logic [1:0]                         buffer_deliverable,
  input  logic [1:0][1:0]                    buffer_bank,
  input  logic [1:0][5:0]                    buffer_slot,
  input  logic [BANKS-1:0]                   bank_forced,

  input  logic                               ready_any,
  input  logic [5:0]                         ready_ray,
  input  logic [5:0]                         ready_slot,

  output logic                               pop_commit,
  output logic                               pop_free,
  output logic                               pop_mark,
  output logic [1:0]                         pop_record,
  output logic [2:0]                         pop_index,
  output logic                               push_commit,
  output logic [2:0]                         push_index,
  output logic                               error_early,
  output logic                               error_empty,
  output logic                               error_full,

  output logic [BANKS-1:0]                   bank_target,
  output logic                               bank_read,
  output logic [1:0]                         read_bank,
  output logic [5:0]                         read_slot,
  output logic                               forward,
  output logic                               rir_taken,
  output logic [1:0]                         buffer_taken,

  output logic                               replay_deliver,
  output logic                               release_valid,

  output logic                               pend_alloc,
  output logic [1:0]                         pend_state,
  output logic [5:0]                         pend_slot,

  output logic                               deliver,
  output logic [5:0]                         deliver_ray,
  output logic                               pend_credit
);

  logic [3:0]               pop_depth;
  logic                     pop_outstanding;
  logic                     pop_found;
  logic [1:0]               pop_state;
  logic [1:0]               pop_record_select;
  logic [5:0]               pop_slot;
  logic                     pop_return;
  logic [1:0]               pop_buffer;
  logic [1:0]               pop_bank;
  logic [2:0]               pop_top;

  logic                     found;
  logic                     is_requested;
  logic                     is_arrived;
  logic                     is_held;
  logic [5:0]               hit_slot;
  logic [1:0]               hit_record;
  logic                     via_return;
  logic                     via_buffer_zero;
  logic                     via_buffer_one;
  logic                     pop_forward;
  logic                     pop_read;
  logic                     pop_hit;
  logic                     pend_ready;
  logic                     pend_wait;
  logic                     pend_demand;

  logic [3:0]               push_depth;
  logic [3:0]               push_level;
  logic                     same_ray;

  logic                     replay_take;
  logic [1:0]               replay_bank;
  logic [1:0]               replay_buffer;
  logic                     replay_forward;
  logic                     replay_read;
  logic [2:0]               forward_select;

  // Ray state of the pop and the push, selected one-hot. Each ray has already found the record
  // of its top entry and compared it with the return path, so only the outcome is selected.
  always_comb begin
    pop_depth = '0;
    pop_outstanding = 1'b0;
    pop_found = 1'b0;
    pop_state = '0;
    pop_record_select = '0;
    pop_slot = '0;
    pop_return = 1'b0;
    pop_buffer = '0;
    push_depth = '0;
    for (int r = 0; r < RAYS; r++) begin
      pop_depth = pop_depth | (pop_select[r] ? depth[r] : 4'd0);
      pop_outstanding = pop_outstanding || (pop_select[r] && outstanding[r]);
      pop_found = pop_found || (pop_select[r] && top_found[r]);
      pop_state = pop_state | (pop_select[r] ? top_state[r] : 2'd0);
      pop_record_select = pop_record_select | (pop_select[r] ? top_record[r] : 2'd0);
      pop_slot = pop_slot | (pop_select[r] ? top_slot[r] : 6'd0);
      pop_return = pop_return || (pop_select[r] && top_return[r]);
      pop_buffer = pop_buffer | (pop_select[r] ? top_buffer[r] : 2'd0);
      push_depth = push_depth | (push_select[r] ? depth[r] : 4'd0);
    end
  end

  assign pop_bank = pop_ray[1:0];
  assign pop_top = 3'(pop_depth - 4'd1);

  // protocol errors, early pop first
  assign error_early = pop_valid && pop_outstanding;
  assign error_empty = pop_valid && !pop_outstanding && pop_depth == 4'd0;
  assign pop_commit = pop_valid && !pop_outstanding && pop_depth != 4'd0;

  // record of the top entry
  assign found = pop_found;
  assign is_requested = found && pop_state == REC_REQUESTED;
  assign is_arrived = found && pop_state == REC_ARRIVED;
  assign is_held = found && pop_state == REC_HELD;
  assign hit_slot = pop_slot;
  assign hit_record = pop_record_select;
  assign via_return = pop_return;
  assign via_buffer_zero = pop_buffer[0];
  assign via_buffer_one = pop_buffer[1];

  // pop outcome
  assign pop_forward = via_return || via_buffer_zero || via_buffer_one;
  assign pop_read = is_held && !bank_forced[pop_bank];
  assign pop_hit = pop_commit && (pop_forward || pop_read);
  assign pend_ready = pop_commit && ((is_held && bank_forced[pop_bank]) || (is_arrived && !pop_forward));
  assign pend_wait = pop_commit && is_requested && !via_return;
  assign pend_demand = pop_commit && !found;

  assign pop_free = pop_hit;
  assign pop_mark = pend_ready || pend_wait;
  assign pop_record = hit_record;
  assign pop_index = pop_top;

  // push after a same-cycle pop of the ray
  assign same_ray = pop_commit && (|(pop_select & push_select));
  assign push_level = push_depth - 4'(same_ray);
  assign error_full = push_valid && push_level[3];
  assign push_commit = push_valid && !push_level[3];
  assign push_index = push_level[2:0];

  // replay of the pending entry that the table chose
  assign replay_take = replay_valid && ready_any;
  assign replay_bank = ready_ray[1:0];
  assign replay_buffer[0] = buffer_deliverable[0] && buffer_bank[0] == replay_bank && buffer_slot[0] == ready_slot;
  assign replay_buffer[1] = buffer_deliverable[1] && buffer_bank[1] == replay_bank && buffer_slot[1] == ready_slot;
  assign replay_forward = replay_take && (|replay_buffer);
  assign replay_read = replay_take && !(|replay_buffer) && !bank_forced[replay_bank];
  assign replay_deliver = replay_forward || replay_read;

  // line store access
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_target[b] = (pop_valid && pop_bank == 2'(b)) || (replay_take && replay_bank == 2'(b));
    end
  end

  assign bank_read = (pop_commit && pop_read) || replay_read;
  assign read_bank = pop_valid ? pop_bank : replay_bank;
  assign read_slot = pop_valid ? hit_slot : ready_slot;
  assign forward = (pop_commit && pop_forward) || replay_forward;
  assign forward_select[0] = pop_commit && via_return;
  assign forward_select[1] = (pop_commit && via_buffer_zero) || (replay_take && replay_buffer[0]);
  assign forward_select[2] = (pop_commit && via_buffer_one) || (replay_take && replay_buffer[1]);
  assign rir_taken = forward_select[0];
  assign buffer_taken = forward_select[2:1];
  assign release_valid = pop_hit || replay_deliver;

  // pending table entry for a pop without its line
  assign pend_alloc = pend_ready || pend_wait || pend_demand;
  assign pend_state = pend_ready ? PEND_READY : (pend_wait ? PEND_WAITING : PEND_DEMAND);
  assign pend_slot = hit_slot;

  assign deliver = pop_hit || replay_deliver;
  assign deliver_ray = pop_valid ? pop_ray : ready_ray;
  assign pend_credit = (pop_valid && !pend_alloc) || replay_deliver;

  assert property (@(posedge clk) disable iff (reset || !rst_n) !(pop_valid && replay_valid));
  assert property (@(posedge clk) disable iff (reset || !rst_n) !pop_valid || pop_select == RAYS'(1) << pop_ray);
  assert property (@(posedge clk) disable iff (reset || !rst_n) !push_valid || push_select == RAYS'(1) << push_ray);
  assert property (@(posedge clk) disable iff (reset || !rst_n) !(pop_commit && is_arrived && !pop_forward && !bank_forced[pop_bank]));
  assert property (@(posedge clk) disable iff (reset || !rst_n) $onehot0(forward_select));
  assert property (@(posedge clk) disable iff (reset || !rst_n) forward == (|forward_select));

endmodule
