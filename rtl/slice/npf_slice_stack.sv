module npf_slice_stack #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   rst_n,

  input  logic [3:0]             pop_target,
  input  logic                   pop_read,
  input  logic [5:0]             pop_ray,
  input  logic [2:0]             pop_index,

  input  logic [LANES-1:0]       lane_read,
  input  logic [LANES-1:0][5:0]  lane_ray,
  input  logic [LANES-1:0][2:0]  lane_index,

  input  logic                   push_probe,
  input  logic                   push_commit,
  input  logic [5:0]             push_ray,
  input  logic [2:0]             push_index,
  input  logic [63:0]            push_entry,

  output logic                   pop_bypass,
  output logic [3:0][63:0]       read_data,
  output logic [63:0]            bypass_data,
  output logic                   busy
);

  logic              write_valid;
  logic [1:0]        write_macro;
  logic [6:0]        write_row;
  logic [63:0]       write_data;
  logic              write_clk;
  logic              bypass_clk;
  logic              bypass_probe;

  logic [3:0]        pop_here;
  logic [3:0]        lane_here;
  logic [3:0][6:0]   read_row;
  logic [3:0]        clash;
  logic [3:0]        lane_clash;
  logic [3:0]        read_enable;
  logic [3:0]        write_enable;

  // macro m is read by the pop or by lane m mod LANES, the pop first
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pop_here[m] = pop_read && pop_ray[1:0] == 2'(m);
      lane_here[m] = lane_read[m % LANES] && lane_ray[m % LANES][1:0] == 2'(m);
      read_row[m] = pop_target[m] ? {pop_ray[5:2], pop_index} : {lane_ray[m % LANES][5:2], lane_index[m % LANES]};
      clash[m] = write_valid && write_macro == 2'(m) && write_row == {pop_ray[5:2], pop_index};
      lane_clash[m] = write_valid && write_macro == 2'(m) && write_row == {lane_ray[m % LANES][5:2], lane_index[m % LANES]};
      read_enable[m] = (pop_here[m] && !clash[m]) || lane_here[m];
      write_enable[m] = write_valid && write_macro == 2'(m);
    end
  end

  // A pop of the row in the write register takes the register instead. A lane never needs
  // this, because it skips a ray in the cycle after the ray's push.
  assign pop_bypass = |(pop_here & clash);

  // push write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push_commit;
    end
  end

  npf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (push_probe),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_macro <= push_ray[1:0];
    write_row <= {push_ray[5:2], push_index};
    write_data <= push_entry;
  end

  // the bypass register is clocked whenever a pop meets a write in its macro
  assign bypass_probe = write_valid && pop_target[write_macro];

  npf_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (bypass_probe),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= write_data;
  end

  // stack macros
  npf_stack_ram u_stack_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  npf_stack_ram u_stack_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  npf_stack_ram u_stack_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[2]),
    .read_row     (read_row[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  npf_stack_ram u_stack_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[3]),
    .read_row     (read_row[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  assign busy = write_valid;

  // one reader a macro, and never a row read and written in one cycle
  for (genvar m = 0; m < 4; m++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !rst_n) !(pop_here[m] && lane_here[m]));
    assert property (@(posedge clk) disable iff (reset || !rst_n) !(lane_here[m] && lane_clash[m]));
    assert property (@(posedge clk) disable iff (reset || !rst_n) !(read_enable[m] && write_enable[m] && read_row[m] == write_row));
  end

endmodule
