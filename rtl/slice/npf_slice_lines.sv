module npf_slice_lines
  import npf_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          slice_clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          rst_n,

  input  logic                          rsp_valid,
  input  logic [7:0]                    rsp_tag,
  input  logic [511:0]                  rsp_data,

  output logic                          rir_valid,
  output logic [1:0]                    rir_bank,
  output logic [5:0]                    rir_slot,
  output logic [BANKS-1:0]              rir_search_bank,
  output logic [BANKS-1:0][5:0]         rir_search_slot,
  input  logic [BANKS-1:0]              rir_match,
  input  logic [BANKS-1:0]              bank_awaiting,
  input  logic [5:0]                    rir_ray,
  input  logic [1:0]                    rir_record,
  output logic                          rir_written,

  output logic [1:0]                    buffer_valid,
  output logic [1:0]                    buffer_deliverable,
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
  input  logic                          rir_taken,
  input  logic [1:0]                    buffer_taken,

  output logic [BANKS-1:0][511:0]       bank_data,
  output logic [511:0]                  buffer_line,
  output logic                          busy
);

  logic                        return_clk;
  logic [511:0]                rir_data;

  logic                        older;
  logic [1:0]                  delivering;
  logic [1:0]                  queued;
  logic [1:0]                  vacant;
  logic                        full;
  logic [1:0][511:0]           buffer_data;
  logic [1:0]                  buffer_clk;
  logic [1:0]                  buffer_load;
  logic                        target;
  logic                        enter;
  logic [1:0]                  keep;
  logic [1:0]                  valid_next;
  logic [1:0]                  delivering_next;

  logic [1:0][BANKS-1:0]       buffer_source;
  logic [BANKS-1:0]            return_source;
  logic [BANKS-1:0]            return_written;
  logic [BANKS-1:0]            bank_busy;
  logic [BANKS-1:0]            bank_open;
  logic [BANKS-1:0]            write_go;
  logic [BANKS-1:0]            read_go;
  logic [BANKS-1:0]            read_here;
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_expecting;
  logic [BANKS-1:0][5:0]       bank_slot;
  logic [BANKS-1:0][5:0]       write_slot;
  logic [BANKS-1:0][511:0]     write_data;

  // return input register
  always_ff @(posedge clk) begin
    if (reset) begin
      rir_valid <= 1'b0;
    end else begin
      rir_valid <= rsp_valid;
    end
  end

  // A bank's clock opens for a return while any of its rays has a line requested, known
  // from the cycle before, and not from the owner search, which is too late in the cycle
  // for a clock gate. A return that no owner takes then reads its slot and writes nothing.
  // Since a request's return comes back several cycles after it, the flag is never late.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_expecting <= '0;
    end else begin
      bank_expecting <= bank_awaiting;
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

  // An entry whose line is being delivered stays for the read stage only. It is never written
  // and gives its place to a return at the end of that cycle.
  assign queued = buffer_valid & ~delivering;
  assign vacant = ~buffer_valid | delivering;
  assign full = queued[0] && queued[1];

  // a full buffer with a return behind it writes its older entry whatever the lookup wants
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_forced[b] = full && rir_valid && buffer_bank[older] == 2'(b);
    end
  end

  // Delivery from the entry written out by force would leave no place for the return, so such
  // a pop or token finds the bank forced instead.
  assign buffer_deliverable[0] = queued[0] && !(full && rir_valid && older == 1'b0);
  assign buffer_deliverable[1] = queued[1] && !(full && rir_valid && older == 1'b1);

  // Writer of each bank: older entry, younger entry, then the return input register. Selects,
  // addresses and enables come from registers only, so a bank that a pop or replay targets is
  // read even when the lookup finds no line there. A return that is dropped leaves its bank
  // off, since no SRAM may be enabled for a slot that waits for nothing.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = (queued[0] && buffer_bank[0] == 2'(b)) || (queued[1] && buffer_bank[1] == 2'(b));
      buffer_source[0][b] = queued[0] && buffer_bank[0] == 2'(b) && (older == 1'b0 || !(queued[1] && buffer_bank[1] == 2'(b)));
      buffer_source[1][b] = queued[1] && buffer_bank[1] == 2'(b) && (older == 1'b1 || !(queued[0] && buffer_bank[0] == 2'(b)));
      return_source[b] = rir_valid && rir_bank == 2'(b) && !bank_busy[b];
      read_here[b] = bank_target[b] && !bank_forced[b];
      bank_open[b] = !read_here[b];
      return_written[b] = bank_open[b] && return_source[b] && rir_match[b];
      write_go[b] = (bank_open[b] && bank_busy[b]) || return_written[b];
      read_go[b] = bank_read && read_bank == 2'(b);
      bank_enable[b] = read_here[b] || (bank_open[b] && (bank_busy[b] || (return_source[b] && bank_expecting[b])));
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

  // Write buffer, a return takes the free entry or the one written out by force. A return that
  // a pop takes in its lookup enters too, to be delivered from its entry in the read stage.
  assign target = vacant[0] ? 1'b0 : (vacant[1] ? 1'b1 : older);
  assign enter = rir_valid && (|rir_match) && !rir_written;
  assign keep = queued & ~buffer_written;
  assign valid_next[0] = keep[0] || (enter && target == 1'b0);
  assign valid_next[1] = keep[1] || (enter && target == 1'b1);
  assign delivering_next[0] = buffer_taken[0] || (rir_taken && target == 1'b0);
  assign delivering_next[1] = buffer_taken[1] || (rir_taken && target == 1'b1);

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      buffer_valid <= '0;
      delivering <= '0;
      older <= 1'b0;
    end else begin
      buffer_valid <= valid_next;
      delivering <= delivering_next;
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

  // line of the entry being delivered, for the read stage
  assign buffer_line = delivering[1] ? buffer_data[1] : buffer_data[0];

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
    assert property (@(posedge slice_clk) disable iff (reset || !rst_n) !(read_go[b] && write_go[b]));
    assert property (@(posedge slice_clk) disable iff (reset || !rst_n) !read_go[b] || read_here[b]);
    assert property (@(posedge slice_clk) disable iff (reset || !rst_n) !write_go[b] || bank_enable[b]);
    assert property (@(posedge clk) disable iff (reset || !rst_n) !(rir_valid && rir_match[b]) || bank_expecting[b]);
  end
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) !(enter && keep[target]));
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) (buffer_taken & ~buffer_deliverable) == '0);
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) (buffer_taken & buffer_written) == '0);
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) !rir_taken || enter);
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) $onehot0(delivering_next));
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) (delivering & ~buffer_valid) == '0);
  assert property (@(posedge slice_clk) disable iff (reset || !rst_n) !(buffer_valid[0] && buffer_valid[1] && buffer_bank[0] == buffer_bank[1] && buffer_slot[0] == buffer_slot[1]));

endmodule
