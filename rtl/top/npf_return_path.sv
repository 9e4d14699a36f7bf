module npf_return_path (
  input  logic              clk,
  input  logic              rst_west_n,
  input  logic              rst_middle_n,
  input  logic              rst_east_n,
  input  logic              scan_en,
  input  logic              run,

  input  logic              nc_rsp_valid,
  input  logic [10:0]       nc_rsp_tag,
  input  logic [511:0]      nc_rsp_data,

  output logic [5:0]        rsp_wake,
  output logic [5:0]        rsp_valid,
  output logic [2:0][7:0]   rsp_tag,
  output logic [2:0][511:0] rsp_data,
  output logic              rsp_dropped
);

  logic [5:0]   capture_select;
  logic [2:0]   capture_column;
  logic         capture_drop;
  logic [7:0]   capture_tag;
  logic [511:0] capture_data;
  logic         capture_clk;
  logic [2:0]   column_clk;
  logic [2:0]   column_rst_n;
  logic [5:0]   slice_decode;
  logic [2:0]   column_decode;

  // slice decode ahead of the west pin register, so that the wake leaves a flip-flop
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slice_decode[s] = nc_rsp_valid && run && (nc_rsp_tag[10:8] == 3'(s));
    end
    for (int c = 0; c < 3; c++) begin
      column_decode[c] = slice_decode[2 * c] || slice_decode[2 * c + 1];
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
      capture_select <= 6'd0;
      capture_column <= 3'd0;
      capture_drop <= 1'b0;
    end else begin
      capture_select <= slice_decode;
      capture_column <= column_decode;
      capture_drop <= nc_rsp_valid && run && (nc_rsp_tag[10:9] == 2'b11);
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_tag <= nc_rsp_tag[7:0];
    capture_data <= nc_rsp_data;
  end

  assign rsp_wake = capture_select;

  // One copy of the spine stage for each column of slices, placed next to its two slices and clocked only for their
  // returns. The wire across the die then runs between two registers with no logic, and the last hop is short.
  assign column_rst_n = {rst_east_n, rst_middle_n, rst_west_n};

  for (genvar c = 0; c < 3; c++) begin : g_column
    logic [7:0]   column_tag;
    logic [511:0] column_data;

    npf_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (capture_column[c]),
      .scan_en   (scan_en),
      .gated_clk (column_clk[c])
    );

    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        rsp_valid[2 * c +: 2] <= 2'd0;
      end else begin
        rsp_valid[2 * c +: 2] <= capture_select[2 * c +: 2];
      end
    end

    always_ff @(posedge column_clk[c]) begin
      column_tag <= capture_tag;
      column_data <= capture_data;
    end

    assign rsp_tag[c] = column_tag;
    assign rsp_data[c] = column_data;
  end

  // drop of slices 6 and 7
  always_ff @(posedge clk) begin
    if (!rst_middle_n) begin
      rsp_dropped <= 1'b0;
    end else begin
      rsp_dropped <= capture_drop;
    end
  end

endmodule
