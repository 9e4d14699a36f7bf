module npf_round_robin (
  input  logic [5:0] request,
  input  logic [2:0] last,
  output logic [5:0] grant,
  output logic [2:0] grant_index
);

  logic [5:0] after_last;
  logic [5:0] masked;
  logic [5:0] masked_below;
  logic [5:0] request_below;
  logic       any_masked;

  // requests above the last winner go first, then the lowest of all
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      after_last[i] = (3'(i) > last);
    end
  end

  assign masked = request & after_last;
  assign any_masked = (masked != 6'd0);

  // the lowest request of each set is found before the choice between the sets
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      masked_below[i] = 1'b0;
      request_below[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        masked_below[i] = masked_below[i] || masked[j];
        request_below[i] = request_below[i] || request[j];
      end
    end
  end

  assign grant = any_masked ? (masked & ~masked_below) : (request & ~request_below);

  always_comb begin
    grant_index = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 3'(i);
      end
    end
  end

endmodule
