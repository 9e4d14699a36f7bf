module npf_round_robin (
  input  logic [5:0] request,
  input  logic [2:0] last,
  output logic [5:0] grant,
  output logic [2:0] grant_index
);

  logic [5:0] after_last;
  logic [5:0] masked;
  logic [5:0] candidates;

  // requests above the last winner go first, then the lowest of all
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      after_last[i] = (3'(i) > last);
    end
  end

  assign masked = request & after_last;
  assign candidates = (masked != 6'd0) ? masked : request;
  assign grant = candidates & (~candidates + 6'd1);

  always_comb begin
    grant_index = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 3'(i);
      end
    end
  end

endmodule
