module npf_reg_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import npf_tb_pkg::*;
  import npf_model_pkg::*;

  // reg_clk edges that a reset may take to reach the other domain
  localparam realtime RESET_REACH = 15ns;
  localparam int HANG_LIMIT = 40;

  npf_model model;

  // idle bus noise: random write data on the bus while reg_req is low, to one address unless it is negative
  bit noise = 0;
  int noise_address = -1;

  // a write between the rise of reg_req and its acknowledge may already have taken effect
  bit write_in_flight = 0;
  logic [7:0] flight_address = '0;
  logic [31:0] flight_data = '0;

  bit busy = 0;
  bit cut = 0;

  // reg_req raised just after the release of reg_rst_n instead of two falling edges after the start
  bit raise_at_release = 0;
  localparam realtime RAISE_AFTER_RELEASE = 0.5ns;

  // rising reg_clk edges from reg_req up to the one that saw reg_ack, 0 while unacknowledged
  int ack_edges = 0;
  longint transfers_done = 0;
  longint transfers_cut = 0;
  longint reads_checked = 0;

  realtime rst_assert_time = -1.0;
  longint rst_assert_cycle = -1;
  longint rst_release_cycle = -1;

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(negedge rst_n) begin
    rst_assert_time = $realtime;
    rst_assert_cycle = cycle;
  end

  always @(posedge rst_n) begin
    rst_release_cycle = cycle;
  end

  always @(negedge reg_rst_n) begin
    if (busy) begin
      cut = 1;
    end
  end

  // handshake rules seen at the port
  logic ack_before = '0;
  logic req_before = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_ack && ack_before) begin
        fail("reg_ack high while reg_rst_n is asserted");
      end
    end else begin
      if (reg_ack && !ack_before && !req_before) begin
        fail("reg_ack rose while reg_req was low");
      end
      if (!reg_ack && ack_before && req_before && !cut) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && !ack_before && !rst_n && $realtime - rst_assert_time > RESET_REACH) begin
        fail("reg_ack rose while rst_n is asserted");
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  always @(negedge reg_clk) begin
    if (!busy && noise) begin
      reg_write <= 1;
      reg_addr <= noise_address < 0 ? 8'(random_range(0, 4) * 4) : 8'(noise_address);
      reg_wdata <= 32'(random64());
    end
  end

  // one four-phase transfer; done is 0 when reg_rst_n cut it
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit done);
    longint first;
    longint last;
    longint reset_seen;
    int waited;
    int edges;
    bit acked;
    bit raised;
    realtime ack_time;

    busy = 1;
    cut = 0;
    done = 0;
    acked = 0;
    raised = 0;
    ack_edges = 0;
    edges = 0;
    read_data = 'x;

    // start with reg_req low after a front-end reset
    if (raise_at_release) begin
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      wait (reg_rst_n);
      #(RAISE_AFTER_RELEASE);
    end else begin
      @(negedge reg_clk);
      while (!reg_rst_n) begin
        @(negedge reg_clk);
      end
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      @(negedge reg_clk);
    end
    if (!reg_rst_n) begin
      cut = 1;
    end
    if (!cut) begin
      reg_req = 1;
      raised = 1;
      write_in_flight = write;
      flight_address = address;
      flight_data = data;
      first = cycle;
      reset_seen = rst_assert_cycle;
      waited = 0;
      while (!cut && !acked) begin
        @(posedge reg_clk);
        edges++;
        if (cut || !reg_rst_n) begin
          cut = 1;
        end else if (reg_ack) begin
          acked = 1;
          ack_edges = edges;
          last = cycle;
          ack_time = $realtime;
          read_data = reg_rdata;
        end else begin
          waited = rst_n ? waited + 1 : 0;
          if (waited > HANG_LIMIT) begin
            fail($sformatf("no reg_ack for the transfer to %02h started in cycle %0d", address, first));
            cut = 1;
          end
        end
      end
    end

    if (trace) begin
      $display("trace: cycle %0d %s %02h data %h %s", cycle, write ? "write" : "read", address,
               write ? data : read_data, acked ? $sformatf("from cycle %0d", first) : "cut");
    end
    if (acked) begin
      bit spans_reset;
      bit unclear;
      spans_reset = rst_assert_cycle != reset_seen;
      unclear = spans_reset && ack_time - rst_assert_time <= RESET_REACH;
      if (spans_reset && !unclear) begin
        first = rst_release_cycle;
      end
      if (write) begin
        if (read_data !== 0) begin
          fail($sformatf("reg_rdata is %h after a write, expected 0", read_data));
        end
        model.write(address, data, first, last, unclear);
      end else begin
        string why;
        why = model.read(address, read_data, first, last, unclear);
        reads_checked++;
        if (why != "") begin
          fail(why);
        end
      end
      transfers_done++;
      done = 1;
      write_in_flight = 0;

      // return to zero
      @(negedge reg_clk);
      reg_req = 0;
      waited = 0;
      while (!cut) begin
        @(posedge reg_clk);
        if (!reg_rst_n) begin
          cut = 1;
        end else if (!reg_ack) begin
          break;
        end else begin
          waited = rst_n ? waited + 1 : 0;
          if (waited > HANG_LIMIT) begin
            fail($sformatf("reg_ack stays high after the transfer to %02h started in cycle %0d", address, first));
            break;
          end
        end
      end
    end else if (raised) begin
      // cut by reg_rst_n before the acknowledge: performed once or not at all
      transfers_cut++;
      if (write) begin
        model.write(address, data, first, cycle + 24, 1);
      end
    end

    write_in_flight = 0;
    if (cut) begin
      @(negedge reg_clk);
      reg_req = 0;
      while (!reg_rst_n) begin
        @(negedge reg_clk);
      end
    end
    busy = 0;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    transfer(1, address, data, unused, done);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    transfer(0, address, 0, data, done);
  endtask

  task automatic read_registers();
    logic [31:0] data;
    for (int a = 0; a <= 8'h10; a += 4) begin
      read(8'(a), data);
    end
  endtask

  // every register and an unused address
  task automatic read_all();
    logic [31:0] data;
    for (int a = 0; a <= 8'h14; a += 4) begin
      read(8'(a), data);
    end
  endtask

endmodule
