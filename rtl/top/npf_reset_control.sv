module npf_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       rst_sync_n,
  output logic       rst_west_n,
  output logic [5:0] rst_queue_n,
  output logic       rst_middle_n,
  output logic       rst_east_n,
  output logic       rst_register_n,
  output logic       run_west,
  output logic       run_ahead_east,
  output logic       run_register
);

  logic [1:0] settle_west;
  logic       settle_east;
  logic [1:0] settle_register;

  npf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // One registered copy for each region of the spine, so that no synchronous reset has to cross the die and fan out
  // in the same cycle. The west end has a further copy for each request queue, since its queues hold most of the
  // top's control flip-flops. The copies are cleared with the synchronizer and released one edge after it, so that
  // no region runs on from its own state once the reset has been asserted.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rst_west_n <= 1'b0;
      rst_queue_n <= '0;
      rst_middle_n <= 1'b0;
      rst_east_n <= 1'b0;
      rst_register_n <= 1'b0;
    end else begin
      rst_west_n <= 1'b1;
      rst_queue_n <= '1;
      rst_middle_n <= 1'b1;
      rst_east_n <= 1'b1;
      rst_register_n <= 1'b1;
    end
  end

  // start-up counts, one for each region that opens a port. The ports open at the fourth edge after the synchronizer
  // releases, so that the slices, which synchronize the reset once more, leave reset first.
  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      settle_west <= 2'd0;
      run_west <= 1'b0;
    end else begin
      settle_west <= {settle_west[0], 1'b1};
      run_west <= settle_west[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_east_n) begin
      settle_east <= 1'b0;
      run_ahead_east <= 1'b0;
    end else begin
      settle_east <= 1'b1;
      run_ahead_east <= settle_east;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_register_n) begin
      settle_register <= 2'd0;
      run_register <= 1'b0;
    end else begin
      settle_register <= {settle_register[0], 1'b1};
      run_register <= settle_register[1];
    end
  end

endmodule
