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

endpackage
