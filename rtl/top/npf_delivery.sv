module npf_delivery (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              rst_middle_n,
  input  logic              scan_en,

  input  logic              line_expected,
  input  logic [5:0]        line_valid,
  input  logic [5:0][5:0]   line_ray,
  input  logic [5:0][63:0]  line_entry,
  input  logic [5:0][511:0] line_data,

  output logic              tu_line_valid,
  output logic [8:0]        tu_line_ray,
  output logic [63:0]       tu_line_entry,
  output logic [511:0]      tu_line_data
);

  logic         merge_valid;
  logic [8:0]   merge_ray;
  logic [63:0]  merge_entry;
  logic [511:0] merge_data;
  logic [2:0]   source;
  logic [5:0]   merged_ray;
  logic [63:0]  merged_entry;
  logic [511:0] merged_data;
  logic [3:0]   expected;
  logic         merge_open;
  logic         output_open;

  // the slices drive zeros when not valid, so an OR merges them
  always_comb begin
    merged_ray = 6'd0;
    merged_entry = 64'd0;
    merged_data = 512'd0;
    for (int s = 0; s < 6; s++) begin
      merged_ray = merged_ray | line_ray[s];
      merged_entry = merged_entry | line_entry[s];
      merged_data = merged_data | line_data[s];
    end
  end

  assign source[0] = line_valid[1] || line_valid[3] || line_valid[5];
  assign source[1] = line_valid[2] || line_valid[3];
  assign source[2] = line_valid[4] || line_valid[5];

  // one line a cycle, because one pop or token is taken a cycle and every slice has the same latency
  one_source : assert property (@(posedge clk) disable iff (!rst_sync_n) (line_valid & (line_valid - 6'd1)) == 6'd0);

  // A pop or replay token in the east ingress register reaches the slice output four
  // cycles later, so the delivery stage's gates open from these registers and not from the
  // slices' valids, which arrive late in the cycle from across the spine.
  always_ff @(posedge clk) begin
    if (!rst_middle_n) begin
      expected <= 4'd0;
    end else begin
      expected <= {expected[2:0], line_expected};
    end
  end

  every_line_expected : assert property (@(posedge clk) disable iff (!rst_sync_n)
    (line_valid == 6'd0) || expected[3]);

  // spine delivery stage, kept open for one cycle after the last line and in reset to load the zeros
  assign merge_open = expected[3] || merge_valid || !rst_middle_n;

  always_ff @(posedge clk) begin
    if (!rst_middle_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= (line_valid != 6'd0);
    end
  end

  // One gate for each 64 bits of the line and one for the ray and entry, each near its own
  // registers, so that each gate's clock arrives nearly with theirs. One gate for the whole
  // stage sat 140 ps ahead of the top's registers and cost its paths from the slices as much.
  for (genvar g = 0; g < 9; g++) begin : g_merge
    logic merge_clk;

    npf_clock_gate u_merge_gate (
      .clk       (clk),
      .enable    (merge_open),
      .scan_en   (scan_en),
      .gated_clk (merge_clk)
    );

    if (g < 8) begin : g_data
      logic [63:0] data_q;

      always_ff @(posedge merge_clk) begin
        data_q <= merged_data[g*64 +: 64];
      end

      assign merge_data[g*64 +: 64] = data_q;
    end else begin : g_control
      always_ff @(posedge merge_clk) begin
        merge_ray <= {source, merged_ray};
        merge_entry <= merged_entry;
      end
    end
  end

  // east output register, cleared at the first edge of a reset, so that the outputs are zero
  // without a valid from then on; the regional reset copy would leave a stale line for a cycle
  assign output_open = merge_valid || tu_line_valid || !rst_sync_n;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tu_line_valid <= 1'b0;
    end else begin
      tu_line_valid <= merge_valid;
    end
  end

  for (genvar g = 0; g < 9; g++) begin : g_output
    logic output_clk;

    npf_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_open),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    if (g < 8) begin : g_data
      logic [63:0] data_q;

      always_ff @(posedge output_clk) begin
        if (!rst_sync_n) begin
          data_q <= 64'd0;
        end else begin
          data_q <= merge_data[g*64 +: 64];
        end
      end

      assign tu_line_data[g*64 +: 64] = data_q;
    end else begin : g_control
      always_ff @(posedge output_clk) begin
        if (!rst_sync_n) begin
          tu_line_ray <= 9'd0;
          tu_line_entry <= 64'd0;
        end else begin
          tu_line_ray <= merge_ray;
          tu_line_entry <= merge_entry;
        end
      end
    end
  end

endmodule
