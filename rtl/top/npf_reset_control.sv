module npf_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic run_ahead,
  output logic run
);

  logic [1:0] settle;

  npf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // the ports stay closed for four cycles after the release, so that the slices, which synchronize the reset once
  // more, leave reset first
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      settle <= 2'd0;
      run_ahead <= 1'b0;
      run <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      run_ahead <= settle[1];
      run <= run_ahead;
    end
  end

endmodule
