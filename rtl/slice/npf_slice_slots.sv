module npf_slice_slots
  import npf_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          rst_n,

  input  logic [BANKS-1:0]              alloc_take,
  input  logic [BANKS-1:0]              alloc_probe,
  input  logic                          release_valid,
  input  logic [1:0]                    release_bank,
  input  logic [5:0]                    release_slot,

  output logic [BANKS-1:0]              first_valid,
  output logic [BANKS-1:0][5:0]         first_slot,
  output logic [BANKS-1:0][SLOTS-1:0]   slot_free,
  output logic                          busy
);

  // a freed slot is returned one cycle after its delivery, off the lookup path
  logic        returning;
  logic [1:0]  return_bank;
  logic [5:0]  return_slot;
  logic [BANKS-1:0] refresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      returning <= 1'b0;
    end else begin
      returning <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= release_bank;
    return_slot <= release_slot;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              alloc_here;
    logic              return_here;
    logic              bank_enable;
    logic              bank_clk;
    logic [SLOTS-1:0]  taken;
    logic [SLOTS-1:0]  given;
    logic [SLOTS-1:0]  free_q;
    logic [SLOTS-1:0]  rest;
    logic              first_any;
    logic [5:0]        first_pick;
    logic              second_any;
    logic [5:0]        second_pick;
    logic              first_valid_q;
    logic [5:0]        first_slot_q;
    logic              refresh_q;

    assign alloc_here = alloc_take[b];
    assign return_here = returning && return_bank == 2'(b);

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        taken[s] = alloc_here && first_slot_q == 6'(s);
        given[s] = return_here && return_slot == 6'(s);
      end
    end

    // first free slot now, and the next one should the register's slot be taken
    assign rest = free_q & ~(SLOTS'(1) << first_slot_q);

    assign {first_any, first_pick} = lowest_set(free_q);
    assign {second_any, second_pick} = lowest_set(rest);

    assign bank_enable = reset || alloc_probe[b] || return_here || refresh_q;

    npf_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        free_q <= '1;
        refresh_q <= 1'b1;
      end else begin
        free_q <= (free_q & ~taken) | given;
        refresh_q <= return_here;
      end
    end

    always_ff @(posedge bank_clk) begin
      first_valid_q <= alloc_here ? second_any : first_any;
      first_slot_q <= alloc_here ? second_pick : first_pick;
    end

    assign first_valid[b] = first_valid_q;
    assign first_slot[b] = first_slot_q;
    assign slot_free[b] = free_q;
    assign refresh[b] = refresh_q;

    assert property (@(posedge clk) disable iff (reset || !rst_n) !alloc_here || (first_valid_q && free_q[first_slot_q]));
    assert property (@(posedge clk) disable iff (reset || !rst_n) !return_here || !free_q[return_slot]);
    assert property (@(posedge clk) disable iff (reset || !rst_n) !alloc_here || alloc_probe[b]);
  end

  assign busy = returning || (|refresh);

endmodule
