module npf_slice_lines
  import npf_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          slice_clk,
  input  logic                          scan_en,
  input  logic                          reset,

  input  logic                          rsp_valid,
  input  logic [7:0]                    rsp_tag,
  input  logic [511:0]                  rsp_data,

  output logic                          rir_valid,
  output logic [1:0]                    rir_bank,
  output logic [5:0]                    rir_slot,
  output logic [BANKS-1:0]              rir_search_bank,
  output logic [BANKS-1:0][5:0]         rir_search_slot,
  input  logic [BANKS-1:0]              rir_match,
  input  logic [5:0]                    rir_ray,
  input  logic [1:0]                    rir_record,
  output logic                          rir_written,

  output logic [1:0]                    buffer_valid,
  output logic [1:0][1:0]               buffer_bank,
  output logic [1:0][5:0]               buffer_slot,
  output logic [1:0][5:0]               buffer_ray,
  output logic [1:0][1:0]               buffer_record,
  output logic [1:0]                    buffer_written,
  output logic [BANKS-1:0]              bank_forced,

  input  logic [BANKS-1:0]              bank_target,
  input  logic                          bank_read,
  input  logic [1:0]                    read_bank,
  input  logic [5:0]                    read_slot,
  input  logic                          lookup_probe,
  input  logic                          forward,
  input  logic [2:0]                    forward_source,
  input  logic                          rir_consumed,
  input  logic [1:0]                    buffer_consumed,

  output logic [BANKS-1:0][511:0]       bank_data,
  output logic [511:0]                  forward_data,
  output logic                          busy
);

  logic                        return_clk;
  logic [511:0]                rir_data;

  logic                        older;
  logic [1:0][511:0]           buffer_data;
  logic [1:0]                  buffer_clk;
  logic [1:0]                  buffer_load;
  logic                        target;
  logic                        enter;
  logic [1:0]                  keep;
  logic [1:0]                  valid_next;

  logic [1:0][BANKS-1:0]       buffer_source;
  logic [BANKS-1:0]            return_source;
  logic [BANKS-1:0]            return_written;
  logic [BANKS-1:0]            bank_busy;
  logic [BANKS-1:0]            bank_open;
  logic [BANKS-1:0]            write_go;
  logic [BANKS-1:0]            read_go;
  logic [BANKS-1:0]            read_here;
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0][5:0]       bank_slot;
  logic [BANKS-1:0][5:0]       write_slot;
  logic [BANKS-1:0][511:0]     write_data;

  logic                        forward_clk;
  logic                        forward_probe;

  // return input register
  always_ff @(posedge clk) begin
    if (reset) begin
      rir_valid <= 1'b0;
    end else begin
      rir_valid <= rsp_valid;
    end
  end

  npf_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  // The owner search in the ray table has copies of its own, one-hot bank and a slot for each
  // bank, because every record compares against them.
  always_ff @(posedge return_clk) begin
    rir_bank <= rsp_tag[7:6];
    rir_slot <= rsp_tag[5:0];
    rir_data <= rsp_data;
    rir_search_bank <= BANKS'(1) << rsp_tag[7:6];
    rir_search_slot <= {BANKS{rsp_tag[5:0]}};
  end

  // a full buffer with a return behind it writes its older entry whatever the lookup wants
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_forced[b] = buffer_valid[0] && buffer_valid[1] && rir_valid && buffer_bank[older] == 2'(b);
    end
  end

  // Writer of each bank: older entry, younger entry, then the return input register. Selects,
  // addresses and enables come from registers only, so a bank that a pop or replay targets is
  // read even when the lookup finds no line there. A return that is dropped leaves its bank
  // off, since no SRAM may be enabled for a slot that waits for nothing.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = (buffer_valid[0] && buffer_bank[0] == 2'(b)) || (buffer_valid[1] && buffer_bank[1] == 2'(b));
      buffer_source[0][b] = buffer_valid[0] && buffer_bank[0] == 2'(b) && (older == 1'b0 || !(buffer_valid[1] && buffer_bank[1] == 2'(b)));
      buffer_source[1][b] = buffer_valid[1] && buffer_bank[1] == 2'(b) && (older == 1'b1 || !(buffer_valid[0] && buffer_bank[0] == 2'(b)));
      return_source[b] = rir_valid && rir_bank == 2'(b) && !bank_busy[b];
      read_here[b] = bank_target[b] && !bank_forced[b];
      bank_open[b] = !read_here[b];
      return_written[b] = bank_open[b] && return_source[b] && rir_match[b];
      write_go[b] = (bank_open[b] && bank_busy[b]) || return_written[b];
      read_go[b] = bank_read && read_bank == 2'(b);
      bank_enable[b] = read_here[b] || (bank_open[b] && (bank_busy[b] || return_written[b]));
    end
  end

  assign buffer_written[0] = |(buffer_source[0] & bank_open);
  assign buffer_written[1] = |(buffer_source[1] & bank_open);
  // The owner's record takes this without the owner search, since only an owner reads it.
  assign rir_written = |(bank_open & return_source);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_slot[b] = (buffer_source[0][b] ? buffer_slot[0] : 6'd0) | (buffer_source[1][b] ? buffer_slot[1] : 6'd0) | (return_source[b] ? rir_slot : 6'd0);
      write_data[b] = (buffer_source[0][b] ? buffer_data[0] : 512'd0) | (buffer_source[1][b] ? buffer_data[1] : 512'd0) | (return_source[b] ? rir_data : 512'd0);
      bank_slot[b] = read_here[b] ? read_slot : write_slot[b];
    end
  end

  // write buffer, a return takes the free entry or the one written out by force
  assign target = !buffer_valid[0] ? 1'b0 : (!buffer_valid[1] ? 1'b1 : older);
  assign enter = rir_valid && (|rir_match) && !rir_written && !rir_consumed;
  assign keep = buffer_valid & ~buffer_written & ~buffer_consumed;
  assign valid_next[0] = keep[0] || (enter && target == 1'b0);
  assign valid_next[1] = keep[1] || (enter && target == 1'b1);

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      buffer_valid <= '0;
      older <= 1'b0;
    end else begin
      buffer_valid <= valid_next;
      if (valid_next[0] && valid_next[1]) begin
        older <= enter ? !target : older;
      end else begin
        older <= valid_next[1];
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic [1:0]   bank_q;
    logic [5:0]   slot_q;
    logic [5:0]   ray_q;
    logic [1:0]   record_q;
    logic [511:0] data_q;

    assign buffer_load[e] = rir_valid && target == 1'(e);

    npf_clock_gate u_gate (
      .clk       (slice_clk),
      .enable    (buffer_load[e]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[e])
    );

    always_ff @(posedge buffer_clk[e]) begin
      bank_q <= rir_bank;
      slot_q <= rir_slot;
      ray_q <= rir_ray;
      record_q <= rir_record;
      data_q <= rir_data;
    end

    assign buffer_bank[e] = bank_q;
    assign buffer_slot[e] = slot_q;
    assign buffer_ray[e] = ray_q;
    assign buffer_record[e] = record_q;
    assign buffer_data[e] = data_q;
  end

  // line taken from the return path for a delivery, clocked for a lookup while that path holds a line
  assign forward_probe = lookup_probe && (rir_valid || (|buffer_valid));

  npf_clock_gate u_forward_gate (
    .clk       (slice_clk),
    .enable    (forward_probe),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= (forward_source[0] ? rir_data : 512'd0) | (forward_source[1] ? buffer_data[0] : 512'd0) | (forward_source[2] ? buffer_data[1] : 512'd0);
  end

  // line banks
  npf_line_ram u_bank_0 (
    .clk        (slice_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (write_go[0]),
    .slot       (bank_slot[0]),
    .write_data (write_data[0]),
    .read_data  (bank_data[0])
  );

  npf_line_ram u_bank_1 (
    .clk        (slice_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (write_go[1]),
    .slot       (bank_slot[1]),
    .write_data (write_data[1]),
    .read_data  (bank_data[1])
  );

  npf_line_ram u_bank_2 (
    .clk        (slice_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (write_go[2]),
    .slot       (bank_slot[2]),
    .write_data (write_data[2]),
    .read_data  (bank_data[2])
  );

  npf_line_ram u_bank_3 (
    .clk        (slice_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (write_go[3]),
    .slot       (bank_slot[3]),
    .write_data (write_data[3]),
    .read_data  (bank_data[3])
  );

  assign busy = rir_valid || (|buffer_valid);

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge slice_clk) disable iff (reset) !(read_go[b] && write_go[b]));
    assert property (@(posedge slice_clk) disable iff (reset) !read_go[b] || read_here[b]);
    assert property (@(posedge slice_clk) disable iff (reset) !write_go[b] || bank_enable[b]);
  end
  assert property (@(posedge slice_clk) disable iff (reset) !(enter && keep[target]));
  assert property (@(posedge slice_clk) disable iff (reset) !forward || forward_probe);
  assert property (@(posedge slice_clk) disable iff (reset) !(buffer_valid[0] && buffer_valid[1] && buffer_bank[0] == buffer_bank[1] && buffer_slot[0] == buffer_slot[1]));

endmodule
