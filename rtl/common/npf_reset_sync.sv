module npf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic hold_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // Scan takes the reset straight from the pin. The bypass is one kept cell, so that case
  // analysis on test_mode cuts the pin's path into the synchronous resets in functional mode.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B  (hold_n),
    .Y  (rst_sync_n)
  );

endmodule
