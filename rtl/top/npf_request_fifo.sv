module npf_request_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head has a register of its own, so the arbiter sees head_valid and head_data straight from flip-flops. The
  // other DEPTH-1 entries form a ring behind it.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER = (STORE > 2) ? 2 : 1;

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [WIDTH-1:0]   entry [STORE];
  logic               stored;
  logic               head_load;
  logic               head_clk;
  logic [WIDTH-1:0]   ring_head;

  assign stored = (count != '0);

  // The ring takes a push whenever the head is full. If the same cycle's pop lets the push go to the head instead,
  // the written entry is not counted.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head_valid <= stored || push;
      end else if (push) begin
        head_valid <= 1'b1;
      end
      if (push && head_valid && (stored || !pop)) begin
        write_pointer <= (write_pointer == POINTER'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop && stored) begin
        read_pointer <= (read_pointer == POINTER'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && head_valid && !pop) begin
        count <= count + 1'b1;
      end else if (pop && stored && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // one clock gate per ring entry, opened by a push while the head is full
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    npf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && head_valid && (write_pointer == POINTER'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // ring entry at the read pointer
  // The select is written out, so that a pointer value past the ring reads entry 0 and
  // not an unknown.
  always_comb begin
    ring_head = entry[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER'(i)) begin
        ring_head = entry[i];
      end
    end
  end

  // head register, refilled from the ring while it holds entries and else from the push
  assign head_load = pop || (push && !head_valid);

  npf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= stored ? ring_head : push_data;
  end

  // the slice's credits keep the queue from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(push && !pop && head_valid && (count == (POINTER+1)'(STORE))));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_sync_n) !(pop && !head_valid));

endmodule
