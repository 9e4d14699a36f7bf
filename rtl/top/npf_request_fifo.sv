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

  localparam int POINTER = (DEPTH > 2) ? 2 : 1;

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [WIDTH-1:0]   entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  // one clock gate per entry, opened by the write to it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    npf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_pointer];

  // the slice's credits keep the queue from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(push && !pop && (count == (POINTER+1)'(DEPTH))));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_sync_n) !(pop && !head_valid));

endmodule
