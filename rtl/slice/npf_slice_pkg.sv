package npf_slice_pkg;

  localparam int RAYS = 64;
  localparam int RECORDS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 64;
  localparam int PENDING = 8;

  // line record states
  localparam logic [1:0] REC_FREE = 2'd0;
  localparam logic [1:0] REC_REQUESTED = 2'd1;
  localparam logic [1:0] REC_ARRIVED = 2'd2;
  localparam logic [1:0] REC_HELD = 2'd3;

  // pending table states
  localparam logic [1:0] PEND_FREE = 2'd0;
  localparam logic [1:0] PEND_DEMAND = 2'd1;
  localparam logic [1:0] PEND_WAITING = 2'd2;
  localparam logic [1:0] PEND_READY = 2'd3;

  // Lowest set bit as {any, index}, built as a tree of pairs so that the depth grows with the
  // log of the width. Narrower vectors are passed zero-extended.
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        index[i] = any[2 * i] ? index[2 * i] : (index[2 * i + 1] | 6'(1 << (level - 1)));
        any[i] = any[2 * i] || any[2 * i + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

endpackage
