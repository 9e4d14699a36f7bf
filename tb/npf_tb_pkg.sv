package npf_tb_pkg;

  // clk cycle in progress, advanced by the testbench at every rising edge of clk
  longint cycle = 0;

  // error count and report limit
  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // SRAM watch: while armed, only macros under a slice whose bit is set may be enabled or clocked
  bit sram_watch_armed = 0;
  bit [5:0] sram_allowed_slices = 6'h3F;
  int sram_events [6] = '{default: 0};
  int sram_violations = 0;

  function automatic void sram_event(int slice, string path, string what);
    if (slice >= 0 && slice < 6) begin
      sram_events[slice]++;
    end
    if (!sram_watch_armed) begin
      return;
    end
    if (slice < 0 || slice > 5 || !sram_allowed_slices[slice]) begin
      sram_violations++;
      fail($sformatf("SRAM %s at %s while only slices %06b may be active", what, path, sram_allowed_slices));
    end
  endfunction

  // slice number from an instance path such as npf_tb.dut.u_slice_3.u_bank_1.u_macro_low
  function automatic int slice_of_path(string path);
    for (int i = path.len() - 6; i >= 0; i--) begin
      if (path.substr(i, i + 4) == "slice") begin
        int j;
        j = i + 5;
        if (j < path.len() && (path[j] == "_" || path[j] == "[")) begin
          j++;
        end
        if (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
          return path[j] - "0";
        end
      end
    end
    return -1;
  endfunction

  // same-row read and write of a stack macro in one cycle
  function automatic void stack_row_clash(string path, int row);
    fail($sformatf("stack macro %s read and written at row %0d in one cycle", path, row));
  endfunction

  // random numbers (xorshift64*), independent of the simulator's generator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  // uniform in [low, high]
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  // true with the given probability in percent
  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // node line of an address, as the node cache model returns it
  function automatic logic [511:0] line_of(logic [47:0] address);
    logic [511:0] line;
    for (int i = 0; i < 8; i++) begin
      longint unsigned z;
      z = {16'h0, address} + 64'h9E3779B97F4A7C15 * longint'(i + 1);
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      line[64*i +: 64] = z;
    end
    return line;
  endfunction

endpackage
