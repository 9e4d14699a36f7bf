  // timing helpers
  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // somewhere inside a clk cycle, away from both edges
  task automatic off_edge();
    @(posedge clk);
    wait_ns(clk_period_ns * real'(random_range(10, 40)) / 100.0);
  endtask

  task automatic wait_ready();
    @(posedge clk);
    while (reset_window || !rst_n) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  // the resets fall ahead of the first rising edge of clk but after time 0, where Verilator sees no edge
  task automatic power_up();
    wait_ns(clk_period_ns / 4.0);
    rst_n = 0;
    reg_rst_n = 0;
    wait_ns(40.0);
    off_edge();
    reg_rst_n = 1;
    rst_n = 1;
    wait_ready();
  endtask

  // a reset of the clk domain alone
  task automatic pulse_rst(real length_ns);
    rst_n = 0;
    wait_ns(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_reg_rst(real length_ns);
    reg_rst_n = 0;
    wait_ns(length_ns);
    reg_rst_n = 1;
  endtask

  // waits with a limit
  task automatic wait_delivered(int ray);
    int waited;
    waited = 0;
    while (model.waiting[ray] && waited < pop_age_limit + 100) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_all_delivered();
    int waited;
    waited = 0;
    while (model.waiting_count > 0 && waited < pop_age_limit + 100) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_requested(logic [47:0] address, int limit);
    int waited;
    waited = 0;
    while (!addr_requests.exists(address) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_returned(logic [47:0] address, int limit);
    int waited;
    waited = 0;
    while (!(addr_returned.exists(address) && addr_outstanding[address] == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // no pop waiting, nothing outstanding at the node cache and no request offered for a while
  task automatic wait_quiet(int quiet_cycles);
    int waited;
    waited = 0;
    while ((model.waiting_count > 0 || u_nc.outstanding.size() > 0 || cycle - last_offer_cycle < quiet_cycles
            || cycle - last_tu_cycle < quiet_cycles) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail("block did not become quiet");
    end
  endtask

  // directed transfers of the traffic unit, each in the first cycle whose ready is high
  task automatic pop_now(int ray);
    @(negedge clk);
    while (!tu_pop_ready) begin
      @(negedge clk);
    end
    tu_pop_valid = 1;
    tu_pop_ray = 9'(ray);
    @(negedge clk);
    tu_pop_valid = 0;
  endtask

  task automatic push_now(int ray, logic [63:0] entry);
    @(negedge clk);
    while (!tu_push_ready) begin
      @(negedge clk);
    end
    tu_push_valid = 1;
    tu_push_ray = 9'(ray);
    tu_push_entry = entry;
    @(negedge clk);
    tu_push_valid = 0;
  endtask

  task automatic pop_push_now(int pop_ray, int push_ray, logic [63:0] entry);
    @(negedge clk);
    while (!tu_pop_ready || !tu_push_ready) begin
      @(negedge clk);
    end
    tu_pop_valid = 1;
    tu_pop_ray = 9'(pop_ray);
    tu_push_valid = 1;
    tu_push_ray = 9'(push_ray);
    tu_push_entry = entry;
    @(negedge clk);
    tu_pop_valid = 0;
    tu_push_valid = 0;
  endtask

  // pushes in successive cycles; returns the entries, the last on top
  task automatic fill_ray(int ray, int count, output logic [63:0] entries [$]);
    entries.delete();
    for (int i = 0; i < count; i++) begin
      logic [63:0] entry;
      entry = new_entry();
      entries.push_back(entry);
      @(negedge clk);
      while (!tu_push_ready) begin
        @(negedge clk);
      end
      tu_push_valid = 1;
      tu_push_ray = 9'(ray);
      tu_push_entry = entry;
    end
    @(negedge clk);
    tu_push_valid = 0;
  endtask

  // register activity in the background
  bit register_activity_on = 0;
  bit register_activity_writes = 0;

  task automatic register_activity();
    while (register_activity_on) begin
      logic [31:0] data;
      int pick;
      pick = random_range(0, 9);
      if (register_activity_writes && pick < 3) begin
        case (random_range(0, 2))
          0: u_reg.write(ADDR_SLICE_ENABLE, chance(60) ? 32'h3F : 32'(random64()));
          1: u_reg.write(ADDR_CREDIT_LIMIT, 32'(random_range(0, 7)));
          default: u_reg.write(ADDR_SCAN_DISTANCE, 32'(random_range(0, 15)));
        endcase
      end else if (register_activity_writes && pick == 3) begin
        u_reg.write(chance(50) ? ADDR_STATUS : ADDR_DROPPED_RETURNS, 32'(random_range(0, 7)));
      end else begin
        u_reg.read(8'(random_range(0, 6) * 4), data);
      end
    end
  endtask

  task automatic start_register_activity(bit writes);
    register_activity_on = 1;
    register_activity_writes = writes;
    fork
      register_activity();
    join_none
  endtask

  task automatic stop_register_activity();
    register_activity_on = 0;
    wait (!u_reg.busy);
  endtask

  // a return that no slot waits for: slices 6 and 7 never have one
  function automatic void inject_foreign_return();
    u_nc.inject({3'(random_range(6, 7)), 8'(random64())}, {8{random64()}});
  endfunction

  task automatic restore_configuration();
    u_reg.write(ADDR_SLICE_ENABLE, 32'h3F);
    u_reg.write(ADDR_CREDIT_LIMIT, 4);
    u_reg.write(ADDR_SCAN_DISTANCE, 4);
  endtask

  // end of every run
  task automatic finish_run();
    longint held_cycles;
    stop_traffic();
    stop_register_activity();
    u_nc.ready_alternate = 0;
    u_nc.ready_percent = 100;
    u_nc.release_all(cycle + 2);
    wait_all_delivered();
    if (model.waiting_count > 0) begin
      fail($sformatf("%0d pops never delivered", model.waiting_count));
    end
    held_cycles = 0;
    while (u_nc.outstanding.size() > 0 && held_cycles < 500) begin
      @(negedge clk);
      held_cycles++;
    end
    wait_cycles(20);
    u_reg.read_all();

    $display("npf_tb: %0d cycles, %0d pops, %0d dropped pops, %0d pushes, %0d dropped pushes, %0d lines",
             cycle, model.pops_taken, model.pops_dropped, model.pushes_taken, model.pushes_dropped, lines_total);
    $display("npf_tb: %0d requests, %0d returns, %0d returns counted as dropped, %0d ignored in reset",
             requests_seen, returns_seen, bogus_counted, bogus_ignored);
    $display("npf_tb: %0d pops at 6 cycles, %0d measured pops (largest %0d cycles), %0d pops not measured",
             hit_pops, measured_pops, max_latency, unmeasured_pops);
    $display("npf_tb: %0d register transfers, %0d cut, %0d reads checked", u_reg.transfers_done,
             u_reg.transfers_cut, u_reg.reads_checked);
    if (ready_edges_high > 0) begin
      $display("npf_tb: tu_push_ready rose %0d to %0d cycles after the release of rst_n", ready_edges_low, ready_edges_high);
    end
    if (test_name == "workload") begin
      if (measured_pops == 0) begin
        fail("no pop of the workload found its line");
      end
      $display("FIGURE pop_to_line_cycles %0d", max_latency);
    end else if (measured_pops > 0 && unmeasured_pops == 0) begin
      $display("FIGURE pop_to_line_cycles %0d", max_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("npf_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // full load: 384 rays resident, a push and a pop in every cycle
  task automatic run_workload();
    longint kilo;
    u_nc.ready_percent = 100;
    u_nc.delay_min = 8;
    u_nc.delay_max = 40;
    for (int r = 0; r < RAYS; r++) begin
      fill_target[r] = 2 + (random_range(0, 3) == 0 ? 1 : 0);
    end
    workload_phase = 0;
    traffic = TRAFFIC_WORKLOAD;
    while (model.pushes_taken < 2 * RAYS || push_pending_fill()) begin
      @(negedge clk);
    end
    workload_phase = 1;
    wait_cycles(200);
    window_open = 1;
    wait_cycles(1000);
    window_open = 0;
    workload_phase = 2;
    stop_traffic();
    kilo = window_lines * 1000 / window_cycles;
    $display("npf_tb: %0d lines in %0d cycles, %0d cycles without a pop offered", window_lines, window_cycles,
             stalled_pop_cycles);
    $display("FIGURE lines_per_kcycle %0d", kilo);
    if (kilo < 990) begin
      fail($sformatf("full load delivers %0d lines in 1000 cycles, expected at least 990", kilo));
    end
    run_workload_cases();
  endtask

  function automatic bit push_pending_fill();
    for (int r = 0; r < RAYS; r++) begin
      if (model.depth[r] < fill_target[r]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // no ray resident: no SRAM may be enabled or clocked
  task automatic run_idle();
    logic [63:0] entries [$];
    logic [31:0] data;
    int ray;
    sram_allowed_slices = 0;
    sram_watch_armed = 1;
    u_nc.idle_noise = 1;
    u_reg.noise = 1;
    start_register_activity(1);
    for (int i = 0; i < 40; i++) begin
      wait_cycles(random_range(10, 40));
      if (chance(50)) begin
        inject_foreign_return();
      end else begin
        u_nc.inject({3'(random_range(0, 5)), 8'(random64())}, {8{random64()}});
      end
    end
    stop_register_activity();
    restore_configuration();
    u_reg.read(ADDR_DROPPED_RETURNS, data);
    wait_cycles(50);
    sram_watch_armed = 0;

    // first push after idle, and the last pop of the last ray
    ray = random_range(0, RAYS - 1);
    fill_ray(ray, 1, entries);
    wait_cycles(random_range(0, 30));
    pop_now(ray);
    wait_delivered(ray);
    wait_quiet(20);
    u_reg.noise = 0;
    wait_cycles(20);
    sram_watch_armed = 1;
    for (int i = 0; i < 10; i++) begin
      wait_cycles(random_range(20, 60));
      inject_foreign_return();
    end
    wait_cycles(100);
    sram_watch_armed = 0;
  endtask

  // one slice's 64 rays at a sixth of full load
  task automatic run_one_slice();
    int slice;
    slice = random_range(0, 5);
    $display("npf_tb: active slice %0d", slice);
    sram_allowed_slices = 6'(1 << slice);
    sram_watch_armed = 1;
    ray_first = slice * 64;
    ray_count = 64;
    pop_percent = 17;
    push_percent = 17;
    depth_cap = 4;
    min_gap = 60;
    u_nc.delay_min = 4;
    u_nc.delay_max = 40;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(2500);
    stop_traffic();
    wait_all_delivered();
    wait_cycles(50);
    sram_watch_armed = 0;
    if (sram_events[slice] == 0) begin
      fail($sformatf("no SRAM activity seen in slice %0d: the SRAM watch cannot tell the slices apart", slice));
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic run_rst();
    logic [31:0] data;
    int ray;
    u_nc.delay_min = 2;
    u_nc.delay_max = 50;
    ray_count = 128;
    pop_percent = 45;
    push_percent = 50;
    depth_cap = 6;
    traffic = TRAFFIC_RANDOM;
    start_register_activity(1);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(random_range(300, 500));
      if (round == 1) begin
        // a register write pending when rst_n is asserted is performed after the reset
        stop_register_activity();
        fork
          u_reg.write(ADDR_CREDIT_LIMIT, 2);
        join_none
        @(posedge reg_req);
        wait_ns(real'(random_range(1, 9)));
      end else begin
        off_edge();
      end
      traffic = TRAFFIC_NONE;
      rst_n = 0;
      // returns while in reset are ignored
      for (int i = 0; i < 3; i++) begin
        u_nc.inject({3'(random_range(0, 5)), 8'(random64())}, {8{random64()}});
      end
      wait_ns(real'(random_range(15, 40)));
      rst_n = 1;

      // a push and a pop in the first cycle whose ready is high
      ray = random_range(0, RAYS - 1);
      tu_push_valid = 1;
      tu_push_ray = 9'(ray);
      tu_push_entry = new_entry();
      tu_pop_valid = 1;
      tu_pop_ray = 9'(ray);
      @(negedge clk);
      while (!(tu_push_ready && tu_pop_ready)) begin
        @(negedge clk);
      end
      @(negedge clk);
      tu_push_valid = 0;
      tu_pop_ray = 9'(ray);
      @(negedge clk);
      tu_pop_valid = 0;
      if (model.errors_seen[1] == 0) begin
        fail("pop in the first ready cycle after the reset was not taken");
      end
      wait_delivered(ray);
      if (round == 1) begin
        wait (!u_reg.busy);
        u_reg.read(ADDR_CREDIT_LIMIT, data);
        u_reg.read(ADDR_DROPPED_RETURNS, data);
        u_reg.read(ADDR_STATUS, data);
        start_register_activity(1);
      end
      traffic = TRAFFIC_RANDOM;
    end
    wait_cycles(400);
  endtask

  // reg_rst_n alone in mid-traffic and in mid-transfer
  task automatic run_reg_rst();
    ray_first = 192;
    ray_count = 128;
    pop_percent = 45;
    push_percent = 50;
    depth_cap = 6;
    empty_percent = 1;
    u_reg.noise = 1;
    traffic = TRAFFIC_RANDOM;
    start_register_activity(1);
    for (int round = 0; round < 6; round++) begin
      longint lines_before;
      wait_cycles(random_range(100, 250));
      inject_foreign_return();
      wait_ns(real'(random_range(0, 999)) / 100.0);
      lines_before = lines_total;
      pulse_reg_rst(15.0 + real'(random_range(0, 1500)) / 100.0);
      // the register port starts again at once, and traffic has gone on
      wait_cycles(40);
      if (lines_total == lines_before) begin
        fail("no line delivered while reg_rst_n was asserted");
      end
    end
    stop_register_activity();
    u_reg.noise = 0;
    u_reg.read_all();
  endtask

  // both resets at their minimum length, alone and together, at every cycle of a register transfer
  task automatic run_resets_min();
    ray_first = 64;
    ray_count = 64;
    pop_percent = 25;
    push_percent = 28;
    depth_cap = 6;
    empty_percent = 1;
    u_reg.noise = 1;
    traffic = TRAFFIC_RANDOM;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 8; step++) begin
        bit write;
        logic [7:0] address;
        logic [31:0] data;
        wait_cycles(random_range(5, 30));
        inject_foreign_return();
        write = chance(60);
        address = 8'(random_range(0, 4) * 4);
        data = 32'(random_range(0, address == ADDR_CREDIT_LIMIT ? 7 : 15));
        u_reg.noise_address = random_range(0, 4) * 4;
        fork
          begin
            logic [31:0] read_data;
            bit done;
            u_reg.transfer(write, address, data, read_data, done);
          end
        join_none
        @(posedge reg_req);
        wait_ns(5.0 * real'(step) + real'(random_range(0, 499)) / 100.0);
        if (kind != 1) begin
          rst_n = 0;
        end
        if (kind != 0) begin
          reg_rst_n = 0;
        end
        wait_ns(15.0);
        rst_n = 1;
        reg_rst_n = 1;
        wait (!u_reg.busy);
        // a false write would have taken the transfer's address or the bus noise's
        u_reg.read(address, data);
        if (u_reg.noise_address != address) begin
          u_reg.read(8'(u_reg.noise_address), data);
        end
      end
    end
    u_reg.noise_address = -1;
    u_reg.read_registers();
    u_reg.noise = 0;
  endtask

  // registers in mid-traffic
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] credit_values [8] = '{0, 1, 3, 5, 7, 8, 32'h8000_0000, 32'hFFFF_FFFF};
    logic [31:0] scan_values [8] = '{0, 1, 8, 9, 15, 16, 32'h8000_0000, 32'hFFFF_FFFF};
    logic [63:0] entries [$];
    u_nc.ready_percent = 90;
    u_nc.delay_min = 2;
    u_nc.delay_max = 40;

    // full stacks for the push-to-full errors
    for (int r = 124; r < 128; r++) begin
      fill_ray(r, 8, entries);
      full_rays.push_back(r);
    end
    ray_first = 64;
    ray_count = 60;
    pop_percent = 30;
    push_percent = 30;
    depth_cap = 6;
    min_gap = 30;
    traffic = TRAFFIC_RANDOM;
    u_reg.read_all();

    // saturation and unused bits
    foreach (credit_values[i]) begin
      u_reg.write(ADDR_CREDIT_LIMIT, credit_values[i]);
      u_reg.read(ADDR_CREDIT_LIMIT, data);
    end
    foreach (scan_values[i]) begin
      u_reg.write(ADDR_SCAN_DISTANCE, scan_values[i]);
      u_reg.read(ADDR_SCAN_DISTANCE, data);
    end
    u_reg.write(ADDR_SLICE_ENABLE, 32'hFFFF_FFFF);
    u_reg.read(ADDR_SLICE_ENABLE, data);
    u_reg.write(ADDR_SLICE_ENABLE, 32'(random64()));
    u_reg.read(ADDR_SLICE_ENABLE, data);
    restore_configuration();

    // unused and unaligned addresses read 0 and ignore writes
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = i < 4 ? 8'(random_range(0, 4) * 4 + random_range(1, 3)) : 8'(random_range(5, 63) * 4);
      u_reg.write(address, 32'hFFFF_FFFF);
      u_reg.read(address, data);
    end
    u_reg.read_registers();

    // sticky errors and write-1-to-clear, also in the cycles of an error
    empty_percent = 2;
    early_percent = 2;
    full_percent = 2;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random_range(0, 60));
      u_reg.read(ADDR_STATUS, data);
      u_reg.write(ADDR_STATUS, 32'(random_range(1, 7)));
      u_reg.read(ADDR_STATUS, data);
    end
    empty_percent = 0;
    early_percent = 0;
    full_percent = 0;
    wait_cycles(40);
    u_reg.read(ADDR_STATUS, data);
    u_reg.write(ADDR_STATUS, 7);
    u_reg.read(ADDR_STATUS, data);

    // dropped returns, counted and cleared while they arrive
    for (int i = 0; i < 4; i++) begin
      for (int j = random_range(0, 6); j > 0; j--) begin
        inject_foreign_return();
        wait_cycles(random_range(0, 3));
      end
      u_reg.read(ADDR_DROPPED_RETURNS, data);
      if (chance(40)) begin
        u_reg.write(ADDR_DROPPED_RETURNS, 32'(random64()));
      end
    end
    wait_cycles(40);
    u_reg.read(ADDR_DROPPED_RETURNS, data);

    // disabled slices: demand requests only, and every pop still delivered
    ray_first = 0;
    ray_count = 124;
    for (int i = 0; i < 2; i++) begin
      u_reg.write(ADDR_SLICE_ENABLE, 32'(random_range(0, 63)) & ~32'(1 << random_range(0, 1)));
      u_reg.write(ADDR_CREDIT_LIMIT, 32'(random_range(1, 4)));
      wait_cycles(200);
    end
    restore_configuration();

    // returns to valid slices while nothing is outstanding or queued are dropped and disturb no line
    traffic = TRAFFIC_NONE;
    stop_traffic();
    wait_quiet(100);
    for (int i = 0; i < 20; i++) begin
      u_nc.inject({3'(random_range(0, 5)), 8'(random64())}, {8{random64()}});
    end
    wait_cycles(60);
    u_reg.read(ADDR_DROPPED_RETURNS, data);
    push_percent = 0;
    pop_percent = 60;
    min_gap = 0;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(200);
  endtask

  // random node cache back-pressure, then a slow node cache with pops that miss
  task automatic run_backpressure();
    int longest = 0;
    u_nc.ready_percent = 50;
    u_nc.delay_min = 1;
    u_nc.delay_max = 60;
    u_nc.idle_noise = 1;
    pop_percent = 50;
    push_percent = 50;
    depth_cap = 7;
    shared_percent = 10;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1000);

    pop_age_limit = 1000;
    u_nc.ready_alternate = 1;
    u_nc.delay_min = 1;
    u_nc.delay_max = 30;
    shared_percent = 0;
    fresh_percent = 70;
    depth_cap = 4;
    for (int i = 0; i < 9; i++) begin
      int ray;
      longint age;
      wait_cycles(100);
      age = model.oldest_wait(cycle, ray);
      if (age > longest) begin
        longest = int'(age);
      end
    end
    $display("npf_tb: longest wait of a pending pop seen at half rate %0d cycles (limit %0d)", longest, pop_age_limit);
  endtask

  // protocol errors and their STATUS bits
  longint seen [3] = '{default: 0};

  task automatic check_errors(int full, int empty, int early);
    logic [31:0] data;
    if (model.errors_seen[0] - seen[0] != full || model.errors_seen[1] - seen[1] != empty
        || model.errors_seen[2] - seen[2] != early) begin
      fail($sformatf("error case made %0d push-to-full, %0d empty and %0d early pops, expected %0d, %0d and %0d",
                     model.errors_seen[0] - seen[0], model.errors_seen[1] - seen[1],
                     model.errors_seen[2] - seen[2], full, empty, early));
    end
    wait_cycles(30);
    u_reg.read(ADDR_STATUS, data);
    u_reg.write(ADDR_STATUS, 7);
    u_reg.read(ADDR_STATUS, data);
    seen = model.errors_seen;
  endtask

  task automatic run_errors();
    logic [63:0] entries [$];
    logic [63:0] more [$];
    int ray;
    seen = model.errors_seen;

    // early pop in the next cycle, the first pop finding its line
    ray = 10;
    fill_ray(ray, 4, entries);
    wait_returned(entries[3][63:16], 400);
    wait_cycles(20);
    @(negedge clk);
    tu_pop_valid = 1;
    tu_pop_ray = 9'(ray);
    @(negedge clk);
    @(negedge clk);
    tu_pop_valid = 0;
    wait_delivered(ray);
    check_errors(0, 0, 1);

    // a pop in the cycle of the previous line is early, one in the next cycle is not
    pop_now(ray);
    while (!(tu_line_valid && int'(tu_line_ray) == ray)) begin
      @(negedge clk);
    end
    tu_pop_valid = 1;
    tu_pop_ray = 9'(ray);
    @(negedge clk);
    @(negedge clk);
    tu_pop_valid = 0;
    wait_delivered(ray);
    check_errors(0, 0, 1);

    // early pop of a ray whose stack is now empty: bit 2, not bit 1
    ray = 75;
    fill_ray(ray, 1, entries);
    u_nc.hold(entries[0][63:16]);
    wait_cycles(5);
    pop_now(ray);
    pop_now(ray);
    u_nc.release_at(entries[0][63:16], cycle + 10);
    wait_delivered(ray);
    check_errors(0, 0, 1);

    // pop of an empty stack
    pop_now(140);
    check_errors(0, 1, 0);

    // push to a full stack; with a same-cycle pop it is taken; with a dropped pop it is not
    ray = 201;
    fill_ray(ray, 8, entries);
    wait_cycles(30);
    push_now(ray, new_entry());
    check_errors(1, 0, 0);
    pop_push_now(ray, ray, new_entry());
    tu_pop_valid = 1;
    tu_pop_ray = 9'(ray);
    tu_push_valid = 1;
    tu_push_ray = 9'(ray);
    tu_push_entry = new_entry();
    @(negedge clk);
    tu_pop_valid = 0;
    tu_push_valid = 0;
    wait_delivered(ray);
    check_errors(1, 0, 1);

    // pop and push of an empty ray in one cycle
    ray = 333;
    pop_push_now(ray, ray, new_entry());
    wait_cycles(10);
    pop_now(ray);
    wait_delivered(ray);
    check_errors(0, 1, 0);

    // empty the stacks used above
    for (int i = 0; i < 8; i++) begin
      if (model.depth[201] > 0) begin
        pop_now(201);
        wait_delivered(201);
      end
      if (model.depth[10] > 0) begin
        pop_now(10);
        wait_delivered(10);
      end
    end

    // random errors among random traffic
    pop_percent = 45;
    push_percent = 45;
    early_percent = 4;
    empty_percent = 3;
    full_percent = 3;
    for (int r = 60; r < 64; r++) begin
      fill_ray(r, 8, more);
      full_rays.push_back(r);
    end
    ray_count = 60;
    traffic = TRAFFIC_RANDOM;
    for (int i = 0; i < 5; i++) begin
      logic [31:0] data;
      wait_cycles(random_range(30, 100));
      u_reg.read(ADDR_STATUS, data);
      u_reg.write(ADDR_STATUS, 32'(random_range(1, 7)));
    end
    early_percent = 0;
    empty_percent = 0;
    full_percent = 0;
    wait_cycles(50);
    begin
      logic [31:0] data;
      u_reg.read(ADDR_STATUS, data);
    end
  endtask

  // release of rst_n in either mode
  task automatic check_release(bit mode, real phase);
    int first;
    int push_edge;
    int pop_edge;
    string name;
    first = mode ? 4 : 6;
    name = mode ? "test mode" : "functional mode";
    push_edge = -1;
    pop_edge = -1;

    // the mode changes only while rst_n holds the clk domain in reset
    wait_quiet(20);
    off_edge();
    rst_n = 0;
    wait_ns(5.0);
    test_mode = mode;
    wait_ns(15.0);
    @(posedge clk);
    wait_ns(clk_period_ns * phase);
    rst_n = 1;

    // outputs seen on the falling edge after each rising edge
    for (int edge_count = 1; edge_count <= first + 3; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count < first && (tu_push_ready || tu_pop_ready || nc_req_valid)) begin
        fail($sformatf("%s: tu_push_ready %b, tu_pop_ready %b, nc_req_valid %b %0d edges after rst_n, expected low",
                       name, tu_push_ready, tu_pop_ready, nc_req_valid, edge_count));
      end
      if (tu_push_ready && push_edge < 0) begin
        push_edge = edge_count;
      end
      if (tu_pop_ready && pop_edge < 0) begin
        pop_edge = edge_count;
      end
    end
    $display("npf_tb: %s, rst_n released at %0d%% of a clk cycle: readies high after %0d (push) and %0d (pop) edges",
             name, int'(phase * 100.0), push_edge, pop_edge);
    if (push_edge < first || push_edge > first + 1 || pop_edge < first || pop_edge > first + 1) begin
      fail($sformatf("%s: readies rose %0d (push) and %0d (pop) edges after rst_n, expected %0d or %0d",
                     name, push_edge, pop_edge, first, first + 1));
    end
  endtask

  // a read in steady operation, then the same read raised right after a reg_rst_n
  task automatic check_register_release(bit mode, logic [7:0] address);
    int later;
    int steady;
    int after;
    string name;
    later = mode ? 1 : 3;
    name = mode ? "test mode" : "functional mode";

    begin
      logic [31:0] data;
      u_reg.read(address, data);
    end
    steady = u_reg.ack_edges;

    // the read starts an edge into the reset, so that the driver does not count it as cut
    @(negedge reg_clk);
    reg_rst_n = 0;
    u_reg.raise_at_release = 1;
    @(negedge reg_clk);
    fork
      begin
        logic [31:0] data;
        u_reg.read(address, data);
      end
    join_none
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    wait (!u_reg.busy);
    u_reg.raise_at_release = 0;
    after = u_reg.ack_edges;

    $display("npf_tb: %s, read of %02h: reg_ack after %0d reg_clk edges in steady operation, %0d after reg_rst_n",
             name, address, steady, after);
    if (steady == 0 || after == 0) begin
      fail($sformatf("%s: read of %02h not acknowledged (steady %0d, after reg_rst_n %0d edges)", name, address,
                     steady, after));
    end else if (after - steady != later) begin
      fail($sformatf("%s: read after reg_rst_n acknowledged %0d reg_clk cycles later than in steady operation, expected %0d",
                     name, after - steady, later));
    end
  endtask

  task automatic run_test_mode();
    real phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    bit modes [2] = '{1, 0};
    logic [63:0] entries [$];
    longint lines_before;
    longint pops_before;
    int ray;

    // rst_n release at several clk phases, in both modes
    foreach (phases[i]) begin
      check_release(1, phases[i]);
    end
    foreach (phases[i]) begin
      check_release(0, phases[i]);
    end

    // reg_rst_n release, with written values that the reads must return
    foreach (modes[i]) begin
      check_release(modes[i], 0.5);
      u_reg.write(ADDR_CREDIT_LIMIT, 2);
      u_reg.write(ADDR_SCAN_DISTANCE, 6);
      u_reg.write(ADDR_SLICE_ENABLE, 32'h2D);
      check_register_release(modes[i], ADDR_CREDIT_LIMIT);
      check_register_release(modes[i], ADDR_SCAN_DISTANCE);
      check_register_release(modes[i], ADDR_SLICE_ENABLE);
      u_reg.read_registers();
    end

    // traffic in test mode
    check_release(1, 0.5);
    lines_before = lines_total;
    pops_before = model.pops_taken;
    ray = random_range(0, RAYS - 1);
    fill_ray(ray, 3, entries);
    wait_returned(entries[2][63:16], 400);
    wait_cycles(10);
    expect_hit[ray] = 1;
    pop_now(ray);
    wait_delivered(ray);
    ray_count = RAYS;
    pop_percent = 30;
    push_percent = 35;
    depth_cap = 4;
    u_nc.delay_min = 2;
    u_nc.delay_max = 30;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(300);
    stop_traffic();
    wait_all_delivered();
    if (model.pops_taken - pops_before < 10 || lines_total - lines_before < 10) begin
      fail($sformatf("test mode traffic took %0d pops and delivered %0d lines, expected at least 10 each",
                     model.pops_taken - pops_before, lines_total - lines_before));
    end
  endtask

  // request timing in an otherwise idle block
  typedef enum int {
    TIMED_FREE_CREDIT,
    TIMED_TAKEOVER,
    TIMED_DEMAND,
    TIMED_HIT
  } timed_case_t;

  string timed_name [4] = '{"prefetch with a free credit", "prefetch taking over a deeper line", "demand",
                            "pop finding its line"};
  int timed_expected [4] = '{11, 11, 10, 6};
  int timed_count [4] = '{default: 0};
  int timed_low [4] = '{default: 1000};
  int timed_high [4] = '{default: -1};

  // Called on the falling edge after the transfer. A signal first high in cycle q, after a transfer taken at
  // the edge that ends cycle p, rose q - p - 1 edges after that edge, as the monitor counts the pop latency.
  task automatic time_rise(timed_case_t which, int ray, logic [47:0] address, longint taken);
    int edges;
    bit line;
    bit reported;
    string signal;
    string transfer;
    line = which == TIMED_HIT;
    signal = line ? "tu_line_valid" : "nc_req_valid";
    transfer = which == TIMED_DEMAND || line ? "pop" : "push";
    edges = -1;
    reported = 0;
    while (cycle <= taken + 100) begin
      if (line ? tu_line_valid && int'(tu_line_ray) == ray : nc_req_valid && nc_req_addr == address) begin
        edges = int'(cycle - taken) - 1;
        break;
      end
      if (!line && nc_req_valid && !reported) begin
        fail($sformatf("ray %0d, %s: request %h tag %h offered while waiting for %h, so the block is not idle",
                       ray, timed_name[which], nc_req_addr, nc_req_tag, address));
        reported = 1;
      end
      @(negedge clk);
    end

    if (edges < 0) begin
      fail($sformatf("ray %0d, %s: %s did not rise within 100 edges of the %s in cycle %0d, expected %0d edges",
                     ray, timed_name[which], signal, transfer, taken, timed_expected[which]));
      return;
    end
    timed_count[which]++;
    if (edges < timed_low[which]) begin
      timed_low[which] = edges;
    end
    if (edges > timed_high[which]) begin
      timed_high[which] = edges;
    end
    if (edges != timed_expected[which]) begin
      fail($sformatf("ray %0d, %s: %s rose %0d edges after the %s in cycle %0d, expected %0d",
                     ray, timed_name[which], signal, edges, transfer, taken, timed_expected[which]));
    end
  endtask

  // nothing waiting, outstanding or offered, then the given number of cycles
  task automatic wait_idle(int ray, int gap);
    int waited;
    waited = 0;
    while ((model.waiting_count > 0 || u_nc.outstanding.size() > 0 || nc_req_valid) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("ray %0d: block not idle 200 cycles after its last pop", ray));
    end
    wait_cycles(gap);
  endtask

  task automatic run_request_latency();
    int rays [$];
    u_nc.delay_min = 1;
    u_nc.delay_max = 1;

    // every ray of slice 0, and one ray of each line bank in the other slices
    for (int ray = 0; ray < 64; ray++) begin
      rays.push_back(ray);
    end
    for (int slice = 1; slice < 6; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        rays.push_back(bank_ray(slice, bank, random_range(0, 15)));
      end
    end

    // One credit a ray, so that the second push finds the credit in use and takes over the line below.
    // The deeper line has been back 11 cycles at that push, and the pop of the upper entry finds its line.
    u_reg.write(ADDR_CREDIT_LIMIT, 1);
    wait_cycles(20);
    foreach (rays[i]) begin
      int ray;
      int waited;
      logic [63:0] deeper;
      logic [63:0] upper;
      ray = rays[i];
      deeper = new_entry();
      push_now(ray, deeper);
      time_rise(TIMED_FREE_CREDIT, ray, deeper[63:16], last_push[ray]);
      wait_returned(deeper[63:16], 100);
      wait_cycles(9);

      upper = new_entry();
      push_now(ray, upper);
      time_rise(TIMED_TAKEOVER, ray, upper[63:16], last_push[ray]);
      wait_returned(upper[63:16], 100);

      expect_hit[ray] = 1;
      pop_now(ray);
      time_rise(TIMED_HIT, ray, upper[63:16], last_touch[ray]);

      // The deeper line is requested again once the credit is free. Its pop waits for the return, because a
      // late delivery takes longer than a pop that finds its line.
      waited = 0;
      while (!(addr_requests.exists(deeper[63:16]) && addr_requests[deeper[63:16]] > 1
               && addr_outstanding[deeper[63:16]] == 0) && waited < 30) begin
        @(negedge clk);
        waited++;
      end
      pop_now(ray);
      wait_delivered(ray);
      wait_idle(ray, i % 2);
    end

    // demands with prefetch off, on slice 0 and on banks 0 and 2 or 1 and 3 of the other slices
    for (int slice = 1; slice < 6; slice++) begin
      int bank;
      bank = random_range(0, 1);
      rays.delete(64 + 2 * (slice - 1) + 3 - bank);
      rays.delete(64 + 2 * (slice - 1) + 1 - bank);
    end
    u_reg.write(ADDR_SLICE_ENABLE, 0);
    wait_cycles(20);

    // the pop 1 to 5 cycles after the push
    foreach (rays[i]) begin
      int ray;
      logic [63:0] entry;
      ray = rays[i];
      entry = new_entry();
      script_push(cycle + 1, ray, entry);
      script_pop(cycle + 2 + i % 5, ray);
      run_script();
      time_rise(TIMED_DEMAND, ray, entry[63:16], last_touch[ray]);
      wait_delivered(ray);
      if (model.waiting[ray]) begin
        fail($sformatf("ray %0d, demand: line not delivered", ray));
      end
      wait_idle(ray, i % 2);
    end

    foreach (timed_name[k]) begin
      $display("npf_tb: %s: %0d measured, %0d to %0d edges, expected %0d", timed_name[k], timed_count[k],
               timed_low[k], timed_high[k], timed_expected[k]);
    end
  endtask

  // fixed latencies: requests in an idle block, then pops beside a full write buffer in each slice
  task automatic run_latency();
    run_request_latency();
    u_nc.delay_min = 1;
    u_nc.delay_max = 20;
    restore_configuration();
    wait_cycles(20);
    for (int slice = 0; slice < 6; slice++) begin
      case_write_buffer_banks(slice);
    end
  endtask

  // a full line bank of slice 0 refilled in an idle block
  task automatic run_bank_refill();
    restore_configuration();
    wait_cycles(20);
    case_full_bank_refill(0);
  endtask
