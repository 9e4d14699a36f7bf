module npf_config (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_value,

  input  logic [5:0]  err_push_full,
  input  logic [5:0]  err_pop_empty,
  input  logic [5:0]  err_pop_early,
  input  logic [5:0]  slice_dropped,
  input  logic        top_dropped,

  output logic [5:0]  slice_enable,
  output logic [2:0]  credit_limit,
  output logic [3:0]  scan_distance
);

  logic [2:0]  error_seen;
  logic [6:0]  drop_seen;
  logic [2:0]  drop_count;
  logic [3:0]  dropped_low;
  logic [12:0] dropped_upper;
  logic [15:0] dropped_next;
  logic [2:0]  status;
  logic [15:0] dropped_returns;
  logic        write_enable;
  logic        write_limit;
  logic        write_distance;
  logic        write_status;
  logic        write_dropped;
  logic [2:0]  limit_value;
  logic [3:0]  distance_value;
  logic        config_clk;

  // error and drop pulses from the slices
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      error_seen <= 3'd0;
      drop_seen <= 7'd0;
    end else begin
      error_seen <= {(err_pop_early != 6'd0), (err_pop_empty != 6'd0), (err_push_full != 6'd0)};
      drop_seen <= {top_dropped, slice_dropped};
    end
  end

  // drops of several slices can meet in one cycle, since the top drops earlier than the slices
  always_comb begin
    drop_count = 3'd0;
    for (int i = 0; i < 7; i++) begin
      drop_count = drop_count + 3'(drop_seen[i]);
    end
  end

  // write decode
  assign write_enable = access && write && (address == 8'h00);
  assign write_limit = access && write && (address == 8'h04);
  assign write_distance = access && write && (address == 8'h08);
  assign write_status = access && write && (address == 8'h0C);
  assign write_dropped = access && write && (address == 8'h10);

  // written limits are saturated into range
  always_comb begin
    if (write_data == 32'd0) begin
      limit_value = 3'd1;
    end else if (write_data > 32'd4) begin
      limit_value = 3'd4;
    end else begin
      limit_value = write_data[2:0];
    end
  end

  always_comb begin
    if (write_data == 32'd0) begin
      distance_value = 4'd1;
    end else if (write_data > 32'd8) begin
      distance_value = 4'd8;
    end else begin
      distance_value = write_data[3:0];
    end
  end

  // The upper bits' increment and the saturation test are formed from the register alone, so the carry out of the
  // low three bits is all that waits for the drop count.
  assign dropped_low = {1'b0, dropped_returns[2:0]} + {1'b0, drop_count};
  assign dropped_upper = dropped_returns[15:3] + 13'd1;

  always_comb begin
    if (!dropped_low[3]) begin
      dropped_next = {dropped_returns[15:3], dropped_low[2:0]};
    end else if (dropped_returns[15:3] == 13'h1FFF) begin
      dropped_next = 16'hFFFF;
    end else begin
      dropped_next = {dropped_upper, dropped_low[2:0]};
    end
  end

  npf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    ((access && write) || (error_seen != 3'd0) || (drop_seen != 7'd0) || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_sync_n) begin
      slice_enable <= 6'h3F;
      credit_limit <= 3'd4;
      scan_distance <= 4'd4;
      status <= 3'd0;
      dropped_returns <= 16'd0;
    end else begin
      if (write_enable) begin
        slice_enable <= write_data[5:0];
      end
      if (write_limit) begin
        credit_limit <= limit_value;
      end
      if (write_distance) begin
        scan_distance <= distance_value;
      end
      if (write_status) begin
        status <= (status & ~write_data[2:0]) | error_seen;
      end else begin
        status <= status | error_seen;
      end
      if (write_dropped) begin
        dropped_returns <= 16'(drop_count);
      end else begin
        dropped_returns <= dropped_next;
      end
    end
  end

  // read data, 0 for a write and for an address that holds no register
  always_comb begin
    read_value = 32'd0;
    if (!write) begin
      case (address)
        8'h00: read_value = {26'd0, slice_enable};
        8'h04: read_value = {29'd0, credit_limit};
        8'h08: read_value = {28'd0, scan_distance};
        8'h0C: read_value = {29'd0, status};
        8'h10: read_value = {16'd0, dropped_returns};
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
