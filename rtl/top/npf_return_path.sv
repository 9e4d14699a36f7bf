module npf_return_path (
  input  logic         clk,
  input  logic         rst_west_n,
  input  logic         rst_middle_n,
  input  logic         scan_en,
  input  logic         run,

  input  logic         nc_rsp_valid,
  input  logic [10:0]  nc_rsp_tag,
  input  logic [511:0] nc_rsp_data,

  output logic [5:0]   rsp_wake,
  output logic [5:0]   rsp_valid,
  output logic [7:0]   rsp_tag,
  output logic [511:0] rsp_data,
  output logic         rsp_dropped
);

  logic         capture_valid;
  logic [5:0]   capture_select;
  logic         capture_drop;
  logic [7:0]   capture_tag;
  logic [511:0] capture_data;
  logic         capture_clk;
  logic         spine_clk;
  logic [5:0]   slice_decode;

  // slice decode ahead of the west pin register, so that the wake leaves a flip-flop
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slice_decode[s] = nc_rsp_valid && run && (nc_rsp_tag[10:8] == 3'(s));
    end
  end

  // west pin register
  npf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (nc_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      capture_valid <= 1'b0;
      capture_select <= 6'd0;
      capture_drop <= 1'b0;
    end else begin
      capture_valid <= nc_rsp_valid && run;
      capture_select <= slice_decode;
      capture_drop <= nc_rsp_valid && run && (nc_rsp_tag[10:9] == 2'b11);
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_tag <= nc_rsp_tag[7:0];
    capture_data <= nc_rsp_data;
  end

  assign rsp_wake = capture_select;

  // spine stage
  npf_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_middle_n) begin
      rsp_valid <= 6'd0;
      rsp_dropped <= 1'b0;
    end else begin
      rsp_valid <= capture_select;
      rsp_dropped <= capture_drop;
    end
  end

  always_ff @(posedge spine_clk) begin
    rsp_tag <= capture_tag;
    rsp_data <= capture_data;
  end

endmodule
