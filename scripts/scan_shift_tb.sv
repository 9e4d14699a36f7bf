`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // alternating bits, a walking one, a walking zero, then the chain number and its complement
  localparam int PATTERN = 66;
  localparam int LONE_ONE = 24;
  localparam int LONE_ZERO = 41;
  localparam int STEPS = LONGEST + PATTERN + 64;
  localparam realtime HALF_PERIOD = 5ns;

  logic [CLOCKS-1:0]     shift_clock = '0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  logic  trace [CHAINS][STEPS + 1];
  bit    passed [CHAINS];
  string findings [CHAINS];
  int    failed = 0;

  function automatic logic pattern_bit(int chain, int position);
    logic [7:0] number = 8'(CHAIN_PORT[chain]);
    if (position < 0 || position >= PATTERN) begin
      return 1'b0;
    end
    if (position < 16) begin
      return position % 2 == 0;
    end
    if (position < 33) begin
      return position == LONE_ONE;
    end
    if (position < 50) begin
      return position != LONE_ZERO;
    end
    if (position < 58) begin
      return number[57 - position];
    end
    return !number[65 - position];
  endfunction

  // Every clock in the mask pulses once a step. Chains of other clocks keep their scan_in
  // and are not traced.
  task automatic shift(logic [CLOCKS-1:0] clocks);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clocks[CHAIN_CLOCK[chain]]) begin
        trace[chain][0] = scan_out[CHAIN_PORT[chain]];
      end
    end
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clocks[CHAIN_CLOCK[chain]]) begin
          scan_in[CHAIN_PORT[chain]] = pattern_bit(chain, step);
        end
      end
      #(HALF_PERIOD) shift_clock = clocks;
      #(HALF_PERIOD) shift_clock = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clocks[CHAIN_CLOCK[chain]]) begin
          trace[chain][step + 1] = scan_out[CHAIN_PORT[chain]];
        end
      end
    end
  endtask

  // the first known bit with eight equal known bits on either side
  function automatic int lone_bit(int chain);
    for (int step = 8; step + 8 <= STEPS; step++) begin
      logic around = trace[chain][step - 1];
      bit lone = !$isunknown(around) && trace[chain][step] === !around;
      for (int distance = 1; distance <= 8 && lone; distance++) begin
        lone = trace[chain][step - distance] === around && trace[chain][step + distance] === around;
      end
      if (lone) begin
        return step;
      end
    end
    return -1;
  endfunction

  // A QN-only scan flop inverts, so a chain of odd length returns the pattern inverted.
  function automatic int wrong_bits(int chain);
    int length = CHAIN_LENGTH[chain];
    logic invert = length % 2;
    int wrong = 0;
    for (int position = 0; position < PATTERN; position++) begin
      if (trace[chain][length + position] !== (pattern_bit(chain, position) ^ invert)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  function automatic string finding(int chain);
    int lone = lone_bit(chain);
    int measured = lone - LONE_ONE;
    int wrong = wrong_bits(chain);
    if (lone < 0) begin
      return "no pattern reached scan_out, so the chain is broken";
    end
    if (measured != CHAIN_LENGTH[chain]) begin
      return $sformatf("%0d flops measured", measured);
    end
    return $sformatf("%0d of %0d pattern bits wrong", wrong, PATTERN);
  endfunction

  initial begin
    // each clock domain alone, so that a chain that takes a flop of another domain stops
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift(1 << clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          passed[chain] = wrong_bits(chain) == 0;
          findings[chain] = passed[chain] ? "" : finding(chain);
        end
      end
    end

    // A chain that fails alone but passes with every clock pulsing crosses clock domains.
    if (CLOCKS > 1 && !(passed.and())) begin
      shift('1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!passed[chain] && wrong_bits(chain) == 0) begin
          findings[chain] = "shifts only with every clock pulsing, so its flops are in more than one clock domain";
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (passed[chain]) begin
        $display("pass chain %0d on %s: %0d flops", CHAIN_PORT[chain], CLOCK_NAME[CHAIN_CLOCK[chain]],
                 CHAIN_LENGTH[chain]);
      end else begin
        failed++;
        $error("FAIL chain %0d on %s: %0d flops listed, %s", CHAIN_PORT[chain], CLOCK_NAME[CHAIN_CLOCK[chain]],
               CHAIN_LENGTH[chain], findings[chain]);
      end
    end
    if (!LIST_AGREES) begin
      $error("FAIL the chain list does not match the netlist");
    end
    $display("scan shift %s: %0d of %0d chains pass", LEVEL, CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
