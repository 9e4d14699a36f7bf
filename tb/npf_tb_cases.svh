  // cycle-exact scripts of pops and pushes
  typedef struct {
    longint at;
    bit pop;
    int ray;
    logic [63:0] entry;
  } step_t;

  step_t script [$];

  function automatic void script_pop(longint at, int ray);
    step_t step;
    step.at = at;
    step.pop = 1;
    step.ray = ray;
    step.entry = '0;
    script.push_back(step);
  endfunction

  function automatic void script_push(longint at, int ray, logic [63:0] entry);
    step_t step;
    step.at = at;
    step.pop = 0;
    step.ray = ray;
    step.entry = entry;
    script.push_back(step);
  endfunction

  // a step whose ready is low moves to the next cycle
  task automatic run_script();
    while (script.size() > 0) begin
      @(negedge clk);
      tu_pop_valid = 0;
      tu_push_valid = 0;
      for (int i = 0; i < script.size(); i++) begin
        if (script[i].at <= cycle) begin
          if (script[i].pop && !tu_pop_valid) begin
            tu_pop_valid = 1;
            tu_pop_ray = 9'(script[i].ray);
            if (tu_pop_ready) begin
              script.delete(i);
              i--;
            end
          end else if (!script[i].pop && !tu_push_valid) begin
            tu_push_valid = 1;
            tu_push_ray = 9'(script[i].ray);
            tu_push_entry = script[i].entry;
            if (tu_push_ready) begin
              script.delete(i);
              i--;
            end
          end
        end
      end
    end
    @(negedge clk);
    tu_pop_valid = 0;
    tu_push_valid = 0;
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at) begin
      @(negedge clk);
    end
  endtask

  // rays for the cases, each used once
  int case_ray_next = 0;

  function automatic int case_ray(int slice);
    for (int i = 0; i < 64; i++) begin
      int ray;
      ray = slice * 64 + (case_ray_next + i * 5) % 64;
      if (!model.resident(ray) && !expect_hit[ray]) begin
        case_ray_next = (case_ray_next + 13) % 64;
        return ray;
      end
    end
    return slice * 64;
  endfunction

  // rays of one line bank of a slice
  function automatic int bank_ray(int slice, int bank, int index);
    return slice * 64 + index * 4 + bank;
  endfunction

  task automatic set_register(logic [7:0] address, logic [31:0] data);
    u_reg.write(address, data);
  endtask

  // pop and the return of its line in the same and adjacent cycles
  task automatic case_pop_return_offsets();
    for (int offset = -4; offset <= 4; offset++) begin
      for (int repeat_index = 0; repeat_index < (offset >= -1 && offset <= 1 ? 2 : 1); repeat_index++) begin
        int ray;
        logic [63:0] entry;
        longint at;
        ray = case_ray(random_range(0, 5));
        entry = new_entry();
        u_nc.hold(entry[63:16]);
        push_now(ray, entry);
        wait_requested(entry[63:16], 400);
        if (!addr_requests.exists(entry[63:16])) begin
          fail($sformatf("entry %h of ray %0d never requested", entry, ray));
          u_nc.release_at(entry[63:16], cycle + 1);
          continue;
        end
        at = cycle + 10;
        u_nc.release_at(entry[63:16], at + offset);
        expect_hit[ray] = offset <= 0;
        script_pop(at, ray);
        run_script();
        wait_delivered(ray);
      end
    end

    // demand requests, with the line back 1 to 4 cycles after the request
    set_register(ADDR_SLICE_ENABLE, 0);
    for (int delay = 1; delay <= 3; delay += 2) begin
      int ray;
      logic [63:0] entries [$];
      u_nc.delay_min = delay;
      u_nc.delay_max = delay;
      ray = case_ray(delay);
      fill_ray(ray, 2, entries);
      wait_cycles(20);
      pop_now(ray);
      wait_delivered(ray);
      pop_push_now(ray, ray, new_entry());
      wait_delivered(ray);
      pop_now(ray);
      wait_delivered(ray);
    end
    u_nc.delay_min = 1;
    u_nc.delay_max = 20;
    set_register(ADDR_SLICE_ENABLE, 32'h3F);
  endtask

  // a pop that misses, then a push of the same ray in the same or a later cycle
  task automatic case_pop_miss_then_push();
    for (int gap = 0; gap < 4; gap++) begin
      int ray;
      logic [63:0] low;
      logic [63:0] high;
      logic [63:0] pushed;
      ray = case_ray(gap);
      low = new_entry();
      high = new_entry();
      pushed = new_entry();
      u_nc.hold(high[63:16]);
      push_now(ray, low);
      push_now(ray, high);
      wait_requested(high[63:16], 400);
      script_pop(cycle + 3, ray);
      script_push(cycle + 3 + gap, ray, pushed);
      run_script();
      u_nc.release_at(high[63:16], cycle + 8);
      wait_delivered(ray);
      wait_cycles(60);
      pop_now(ray);
      wait_delivered(ray);
      pop_now(ray);
      wait_delivered(ray);
    end

    // the same with a line that was never requested
    set_register(ADDR_SLICE_ENABLE, 0);
    for (int gap = 0; gap < 3; gap++) begin
      int ray;
      logic [63:0] entries [$];
      ray = case_ray(gap + 2);
      fill_ray(ray, 2, entries);
      wait_cycles(10);
      script_pop(cycle + 3, ray);
      script_push(cycle + 3 + gap, ray, new_entry());
      run_script();
      wait_delivered(ray);
      pop_now(ray);
      wait_delivered(ray);
    end
    set_register(ADDR_SLICE_ENABLE, 32'h3F);
  endtask

  // a pop and a push of one ray in one cycle, the pop finding its line
  task automatic case_same_cycle_pop_push();
    for (int i = 0; i < 2; i++) begin
      int ray;
      logic [63:0] entry;
      ray = case_ray(i);
      entry = new_entry();
      push_now(ray, entry);
      wait_returned(entry[63:16], 400);
      wait_cycles(10);
      expect_hit[ray] = 1;
      pop_push_now(ray, ray, new_entry());
      wait_delivered(ray);
      wait_cycles(60);
      expect_hit[ray] = 1;
      pop_now(ray);
      wait_delivered(ray);
    end
  endtask

  // more pops waiting for their lines than a slice's pending table holds
  task automatic case_pending_table_full();
    for (int variant = 0; variant < 2; variant++) begin
      int rays [$];
      logic [63:0] entries [$];
      for (int i = 0; i < 14; i++) begin
        int ray;
        logic [63:0] entry;
        ray = variant == 0 ? case_ray(2) : case_ray(i % 2 == 0 ? 0 : 5);
        entry = new_entry();
        u_nc.hold(entry[63:16]);
        push_now(ray, entry);
        rays.push_back(ray);
        entries.push_back(entry);
      end
      wait_cycles(200);
      foreach (rays[i]) begin
        script_pop(cycle + 2 + i, rays[i]);
      end
      // the block may hold the pops back until lines return, so the returns cannot wait for the script
      fork
        begin
          wait_cycles(40);
          foreach (entries[i]) begin
            u_nc.release_at(entries[i][63:16], cycle + 2 + 3 * i);
          end
        end
      join_none
      run_script();
      wait_cycles(50);
      wait_all_delivered();
    end
  endtask

  // a demand at credit limit 1 and 2 while returns and deliveries keep one bank's write buffer busy
  task automatic case_demand_at_credit_limit();
    for (int limit = 1; limit <= 2; limit++) begin
      for (int offset = limit == 1 ? -1 : 0; offset <= (limit == 1 ? 1 : 0); offset++) begin
        int slice;
        int bank;
        int target;
        logic [63:0] held [$];
        logic [63:0] top;
        logic [63:0] entries [$];
        int readers [4];
        logic [63:0] writers [4];
        longint at;
        slice = random_range(0, 5);
        bank = random_range(0, 3);
        set_register(ADDR_CREDIT_LIMIT, limit);
        target = bank_ray(slice, bank, 0);

        // rays of the same bank: four with their lines held, four with their returns held back
        for (int k = 0; k < 4; k++) begin
          readers[k] = bank_ray(slice, bank, 1 + k);
          fill_ray(readers[k], 1, entries);
          writers[k] = new_entry();
          u_nc.hold(writers[k][63:16]);
          push_now(bank_ray(slice, bank, 5 + k), writers[k]);
        end

        // the target's lines are requested and held back; the new top has no credit left
        for (int k = 0; k < limit; k++) begin
          logic [63:0] entry;
          entry = new_entry();
          u_nc.hold(entry[63:16]);
          push_now(target, entry);
          held.push_back(entry);
        end
        wait_cycles(80);
        top = new_entry();
        push_now(target, top);
        wait_cycles(60);

        at = cycle + 10;
        for (int k = 0; k < limit; k++) begin
          u_nc.release_at(held[k][63:16], at - 1 + 2 * k);
        end
        for (int k = 0; k < 4; k++) begin
          u_nc.release_at(writers[k][63:16], at - 2 + 2 * k + 1);
          script_pop(at - 2 + k, readers[k]);
        end
        script_pop(at + offset + 2, target);
        run_script();
        wait_all_delivered();
        while (model.depth[target] > 0) begin
          pop_now(target);
          wait_delivered(target);
        end
        for (int k = 0; k < 4; k++) begin
          pop_now(bank_ray(slice, bank, 5 + k));
          wait_delivered(bank_ray(slice, bank, 5 + k));
        end
        wait_quiet(10);
      end
    end
    set_register(ADDR_CREDIT_LIMIT, 4);
  endtask

  // first push after a long idle time, and the last pop of the last ray
  task automatic case_after_idle();
    int ray;
    logic [63:0] entries [$];
    wait_quiet(150);
    ray = case_ray(random_range(0, 5));
    fill_ray(ray, 1, entries);
    pop_now(ray);
    wait_delivered(ray);
    wait_quiet(150);
    ray = case_ray(random_range(0, 5));
    pop_push_now(ray, ray, new_entry());
    wait_cycles(1);
    pop_now(ray);
    wait_delivered(ray);
  endtask

  // node cache stalled and a slice's demand queue full: a pop goes pending with no line record, then a new
  // entry is pushed at the same depth and prefetched; the pop must still get its own line
  task automatic case_stalled_demand();
    int slice;
    int rays [$];
    logic [63:0] popped [$];
    slice = random_range(0, 5);
    wait_quiet(20);
    u_nc.ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      int ray;
      logic [63:0] entry;
      ray = case_ray(slice);
      entry = new_entry();
      rays.push_back(ray);
      popped.push_back(entry);
      script_push(cycle + 2, ray, entry);
      script_pop(cycle + 3, ray);
      run_script();
    end
    foreach (rays[i]) begin
      push_now(rays[i], new_entry());
    end
    wait_cycles(100);
    u_nc.ready_percent = 100;
    wait_all_delivered();
    wait_cycles(100);
    foreach (rays[i]) begin
      expect_hit[rays[i]] = 1;
      pop_now(rays[i]);
      wait_delivered(rays[i]);
    end
  endtask

  // reg_rst_n alone after an odd or even number of transfers: no false register write
  task automatic case_register_reset_parity();
    logic [31:0] data;
    set_register(ADDR_CREDIT_LIMIT, 3);
    set_register(ADDR_SCAN_DISTANCE, 6);
    for (int count = 1; count <= 3; count++) begin
      inject_foreign_return();
      pop_now(case_ray(0));
      u_reg.noise = 1;
      for (int i = 0; i < count; i++) begin
        if (i % 2 == 0) begin
          u_reg.read(ADDR_SLICE_ENABLE, data);
        end else begin
          u_reg.write(ADDR_SLICE_ENABLE, 32'h3F);
        end
      end
      wait_ns(real'(random_range(0, 2000)) / 100.0);
      pulse_reg_rst(15.0);
      wait_ns(real'(random_range(0, 1000)) / 100.0);
      for (int a = 4; a <= 8'h10; a += 4) begin
        u_reg.read(8'(a), data);
      end
      u_reg.noise = 0;
    end
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
  endtask

  // two pops of one ray in successive cycles: the second is early whatever the first's outcome
  task automatic case_successive_pops();
    logic [31:0] data;
    for (int variant = 0; variant < 2; variant++) begin
      int ray;
      logic [63:0] entries [$];
      longint early_before;
      ray = case_ray(random_range(0, 5));
      fill_ray(ray, 3, entries);
      if (variant == 0) begin
        wait_returned(entries[2][63:16], 400);
        wait_cycles(10);
      end
      early_before = model.errors_seen[2];
      script_pop(cycle + 2, ray);
      script_pop(cycle + 3, ray);
      run_script();
      wait_delivered(ray);
      if (model.errors_seen[2] != early_before + 1) begin
        fail("second of two successive pops was not taken as an early pop");
      end
      wait_cycles(30);
      u_reg.read(ADDR_STATUS, data);
      u_reg.write(ADDR_STATUS, 7);
      while (model.depth[ray] > 0) begin
        pop_now(ray);
        wait_delivered(ray);
      end
    end
  endtask

  // C = 4, D = 4: a ray holding four lines pushes a fifth entry and pops it, then steady traffic on
  // stacks deeper than C; every pop must find its line
  task automatic case_deeper_than_credit();
    int ray;
    int rays [$];
    logic [63:0] entries [$];
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
    ray = case_ray(random_range(0, 5));
    fill_ray(ray, 4, entries);
    foreach (entries[i]) begin
      wait_returned(entries[i][63:16], 400);
    end
    wait_cycles(20);
    push_now(ray, new_entry());
    wait_cycles(200);
    expect_hit[ray] = 1;
    pop_now(ray);
    wait_delivered(ray);

    // eight rays at depth 5 to 7, each touched every 160 cycles or so
    rays.push_back(ray);
    for (int i = 0; i < 7; i++) begin
      rays.push_back(case_ray(i % 6));
      fill_ray(rays[i + 1], 6, entries);
    end
    wait_cycles(150);
    for (int step = 0; step < 24; step++) begin
      int pick;
      pick = rays[step % 8];
      if (model.depth[pick] <= 5 || (model.depth[pick] < 7 && chance(50))) begin
        push_now(pick, new_entry());
      end else begin
        expect_hit[pick] = 1;
        pop_now(pick);
      end
      wait_cycles(20);
    end
    wait_all_delivered();
    foreach (rays[i]) begin
      while (model.depth[rays[i]] > 0) begin
        pop_now(rays[i]);
        wait_delivered(rays[i]);
      end
    end
  endtask

  function automatic void expect_requests(logic [63:0] entry, int count, string scenario);
    int seen_count;
    seen_count = addr_requests.exists(entry[63:16]) ? addr_requests[entry[63:16]] : 0;
    if (seen_count != count) begin
      fail($sformatf("%s: %0d requests for node %h, expected %0d", scenario, seen_count, entry[63:16], count));
    end
  endfunction

  // scan candidate kept across a pop while demands hold the issue stage
  task automatic case_model_demand_busy();
    int slice;
    logic [63:0] a_entry;
    logic [63:0] c_entry;
    longint at;
    slice = random_range(0, 5);
    set_register(ADDR_CREDIT_LIMIT, 1);
    set_register(ADDR_SCAN_DISTANCE, 2);
    wait_quiet(20);
    u_nc.ready_percent = 0;
    a_entry = new_entry();
    c_entry = new_entry();
    at = cycle + 3;
    script_push(at, slice * 64 + 1, a_entry);
    script_push(at + 1, slice * 64, c_entry);
    script_pop(at + 2, slice * 64);
    script_pop(at + 3, slice * 64 + 1);
    run_script();
    wait_cycles(60);
    u_nc.ready_percent = 100;
    wait_all_delivered();
    wait_cycles(20);
    expect_requests(a_entry, 1, "scan candidate with demand busy");
    expect_requests(c_entry, 1, "scan candidate with demand busy");
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
  endtask

  // scan candidate read from a row that a pop had already removed
  task automatic case_model_stale_row();
    int ray;
    logic [63:0] a_entry;
    logic [63:0] b_entry;
    longint at;
    ray = random_range(0, 5) * 64;
    set_register(ADDR_CREDIT_LIMIT, 2);
    set_register(ADDR_SCAN_DISTANCE, 2);
    wait_quiet(20);
    a_entry = new_entry();
    b_entry = new_entry();
    u_nc.hold(a_entry[63:16]);
    at = cycle + 3;
    script_push(at, ray, a_entry);
    script_pop(at + 1, ray);
    script_push(at + 8, ray, b_entry);
    run_script();
    wait_cycles(30);
    u_nc.release_at(a_entry[63:16], cycle + 2);
    wait_delivered(ray);
    wait_cycles(1);
    pop_now(ray);
    wait_delivered(ray);
    wait_cycles(20);
    expect_requests(a_entry, 1, "scan candidate from a stale row");
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
  endtask

  // first push after a reset, offered from the reset on, and a pop in the next cycle
  task automatic case_after_reset();
    int ray;
    off_edge();
    rst_n = 0;
    ray = random_range(0, RAYS - 1);
    tu_push_valid = 1;
    tu_push_ray = 9'(ray);
    tu_push_entry = new_entry();
    wait_ns(15.0);
    rst_n = 1;
    @(negedge clk);
    while (!tu_push_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    tu_push_valid = 0;
    tu_pop_valid = 1;
    tu_pop_ray = 9'(ray);
    @(negedge clk);
    tu_pop_valid = 0;
    if (model.pops_taken == 0) begin
      fail("pop after the first push after reset was not taken");
    end
    wait_delivered(ray);
  endtask

  // every line bank of every slice fills its 64 slots: the sixteen rays of a bank hold four lines each
  logic [63:0] fill_entry [RAYS][4];
  longint fill_pushed [RAYS][4];

  // the slices in turn, so that requests of all slices are due at once
  function automatic int fill_ray_at(int index);
    return (index % 6) * 64 + index / 6;
  endfunction

  // the rays in the given order, four entries each, until every line is requested
  task automatic fill_banks(int rays [$]);
    longint pops_before;
    longint at;
    int next;
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
    foreach (rays[i]) begin
      while (model.depth[rays[i]] > 0) begin
        pop_now(rays[i]);
        wait_delivered(rays[i]);
      end
    end
    wait_quiet(20);

    // four entries a ray, one push a cycle, every line held back
    for (int depth = 0; depth < 4; depth++) begin
      foreach (rays[index]) begin
        int ray;
        logic [63:0] entry;
        ray = rays[index];
        entry = new_entry();
        u_nc.hold(entry[63:16]);
        fill_entry[ray][depth] = entry;
        @(negedge clk);
        while (!tu_push_ready) begin
          @(negedge clk);
        end
        tu_push_valid = 1;
        tu_push_ray = 9'(ray);
        tu_push_entry = entry;
        fill_pushed[ray][depth] = cycle;
      end
    end
    @(negedge clk);
    tu_push_valid = 0;

    // each ray has all four credits free from its pushes on
    for (int depth = 0; depth < 4; depth++) begin
      foreach (rays[index]) begin
        int ray;
        logic [47:0] address;
        ray = rays[index];
        address = fill_entry[ray][depth][63:16];
        while (!addr_requests.exists(address) && cycle < fill_pushed[ray][depth] + 1000) begin
          @(negedge clk);
        end
        if (!addr_requests.exists(address)) begin
          fail($sformatf("entry %h of ray %0d at depth %0d, pushed in cycle %0d with C = 4 and D = 4, not requested within 1000 cycles",
                         fill_entry[ray][depth], ray, depth, fill_pushed[ray][depth]));
        end
      end
    end

    // top entries return first, one a cycle
    at = cycle + 2;
    for (int depth = 3; depth >= 0; depth--) begin
      foreach (rays[index]) begin
        u_nc.release_at(fill_entry[rays[index]][depth][63:16], at);
        at++;
      end
    end
    u_nc.release_all(at);

    // every ray pops its four entries, each once its line has returned
    pops_before = model.pops_taken;
    next = 0;
    while (model.pops_taken - pops_before < rays.size() * 4 && cycle < at + 2000) begin
      @(negedge clk);
      tu_pop_valid = 0;
      for (int i = 0; i < rays.size(); i++) begin
        int ray;
        ray = rays[(next + i) % rays.size()];
        if (model.depth[ray] > 0 && !model.waiting[ray] && addr_returned.exists(model.top(ray)[63:16])) begin
          tu_pop_valid = 1;
          tu_pop_ray = 9'(ray);
          next = (next + i + 1) % rays.size();
          break;
        end
      end
    end
    @(negedge clk);
    tu_pop_valid = 0;
    if (model.pops_taken - pops_before < rays.size() * 4) begin
      fail($sformatf("bank fill: %0d of %0d pops taken", model.pops_taken - pops_before, rays.size() * 4));
    end
    wait_all_delivered();
  endtask

  task automatic case_bank_fill();
    int rays [$];
    for (int index = 0; index < RAYS; index++) begin
      rays.push_back(fill_ray_at(index));
    end
    fill_banks(rays);
  endtask

  // pops round robin over the rays until every stack is empty
  task automatic drain_rays(int rays [$]);
    int waited;
    int next;
    waited = 0;
    next = 0;
    while (waited < 2000) begin
      bit left;
      left = 0;
      foreach (rays[i]) begin
        if (model.depth[rays[i]] > 0) begin
          left = 1;
        end
      end
      if (!left) begin
        break;
      end
      @(negedge clk);
      waited++;
      tu_pop_valid = 0;
      for (int i = 0; i < rays.size(); i++) begin
        int ray;
        ray = rays[(next + i) % rays.size()];
        if (tu_pop_ready && model.depth[ray] > 0 && !model.waiting[ray]) begin
          tu_pop_valid = 1;
          tu_pop_ray = 9'(ray);
          next = (next + i + 1) % rays.size();
          break;
        end
      end
    end
    @(negedge clk);
    tu_pop_valid = 0;
    wait_all_delivered();
  endtask

  // no ray resident: returns to idle slots of every bank touch no SRAM
  task automatic case_idle_returns();
    wait_quiet(20);
    sram_allowed_slices = 0;
    sram_watch_armed = 1;
    for (int i = 0; i < 24; i++) begin
      u_nc.inject({3'(i % 6), 2'(i / 6), 6'(random64())}, {8{random64()}});
      wait_cycles(random_range(2, 8));
    end
    wait_cycles(40);
    sram_watch_armed = 0;
    sram_allowed_slices = 6'h3F;
  endtask

  // one resident ray with its line, the block idle for 100 cycles
  task automatic case_quiet_hit();
    int ray;
    logic [63:0] entries [$];
    wait_quiet(20);
    ray = case_ray(random_range(0, 5));
    fill_ray(ray, 1, entries);
    wait_returned(entries[0][63:16], 400);
    wait_cycles(100);
    expect_hit[ray] = 1;
    pop_now(ray);
    wait_delivered(ray);
  endtask

  // eight pending pops in one slice, the lines returned in reverse order
  task automatic case_pending_reverse(int slice);
    int members [8] = '{5, 6, 7, 9, 10, 14, 20, 37};
    logic [63:0] entries [8];
    wait_quiet(20);
    foreach (members[i]) begin
      entries[i] = new_entry();
      u_nc.hold(entries[i][63:16]);
      push_now(slice * 64 + members[i], entries[i]);
    end
    foreach (entries[i]) begin
      wait_requested(entries[i][63:16], 400);
    end
    wait_cycles(10);
    foreach (members[i]) begin
      pop_now(slice * 64 + members[i]);
    end
    wait_cycles(20);
    foreach (entries[i]) begin
      u_nc.release_at(entries[7 - i][63:16], cycle + 2 + 4 * i);
    end
    wait_all_delivered();
  endtask

  // a pop waits for its line and a push takes its place; the new entry is prefetched meanwhile
  task automatic case_push_in_place(int slice);
    int ray;
    logic [63:0] low;
    logic [63:0] popped;
    logic [63:0] pushed;
    ray = slice * 64 + 26;
    wait_quiet(20);
    u_nc.delay_min = 4;
    low = new_entry();
    push_now(ray, low);
    wait_returned(low[63:16], 400);
    popped = new_entry();
    u_nc.hold(popped[63:16]);
    push_now(ray, popped);
    wait_requested(popped[63:16], 400);
    wait_cycles(5);
    pop_now(ray);
    pushed = new_entry();
    push_now(ray, pushed);
    wait_returned(pushed[63:16], 400);
    wait_cycles(20);
    u_nc.release_at(popped[63:16], cycle + 2);
    wait_delivered(ray);
    for (int i = 0; i < 2; i++) begin
      expect_hit[ray] = 1;
      pop_now(ray);
      wait_delivered(ray);
    end
    u_nc.delay_min = 1;
  endtask

  // C = 4, D = 8, lines of depths 3 to 5 held back: at the last push the held line at depth 6
  // is the only one below the top, and it must give way to the top's line
  task automatic case_takeover_deep(int slice);
    int members [4] = '{27, 24, 11, 32};
    logic [63:0] entries [4][8];
    int rays [$];
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 8);
    wait_quiet(20);
    foreach (members[k]) begin
      rays.push_back(slice * 64 + members[k]);
    end
    for (int depth = 0; depth < 8; depth++) begin
      foreach (rays[k]) begin
        entries[k][depth] = new_entry();
        if (depth >= 3 && depth <= 5) begin
          u_nc.hold(entries[k][depth][63:16]);
        end
        push_now(rays[k], entries[k][depth]);
      end
      foreach (rays[k]) begin
        if (depth >= 3 && depth <= 5) begin
          wait_requested(entries[k][depth][63:16], 400);
        end else begin
          wait_returned(entries[k][depth][63:16], 400);
        end
      end
      wait_cycles(10);
    end
    foreach (rays[k]) begin
      expect_hit[rays[k]] = 1;
      pop_now(rays[k]);
    end
    wait_all_delivered();
    foreach (rays[k]) begin
      for (int depth = 3; depth <= 5; depth++) begin
        u_nc.release_at(entries[k][depth][63:16], cycle + 2 + 3 * k + depth);
      end
    end
    drain_rays(rays);
    set_register(ADDR_SCAN_DISTANCE, 4);
  endtask

  // Three returns wait in one bank's write buffer while four pops read the bank in successive
  // cycles. Target k holds (lower + k) % 4 lines below the returning one, so that each variant
  // puts other line records through the buffer.
  task automatic case_write_buffer(int slice, int first, int second, int third, int lower);
    int bank;
    int targets [3];
    int readers [$];
    logic [63:0] held [3];
    logic [63:0] entries [$];
    logic [63:0] returned [$];
    longint at;
    bank = first % 4;
    targets = '{slice * 64 + first, slice * 64 + second, slice * 64 + third};
    wait_quiet(20);

    // readers of the bank, one held line each
    for (int index = 0; readers.size() < 4; index++) begin
      int ray;
      ray = slice * 64 + index * 4 + bank;
      if (ray != targets[0] && ray != targets[1] && ray != targets[2]) begin
        readers.push_back(ray);
      end
    end
    foreach (readers[k]) begin
      fill_ray(readers[k], 1, entries);
      returned.push_back(entries[0]);
    end

    // targets, their lower lines held and the top's line kept back
    foreach (targets[k]) begin
      if ((lower + k) % 4 > 0) begin
        fill_ray(targets[k], (lower + k) % 4, entries);
        foreach (entries[i]) begin
          returned.push_back(entries[i]);
        end
      end
    end
    foreach (returned[i]) begin
      wait_returned(returned[i][63:16], 400);
    end
    foreach (targets[k]) begin
      held[k] = new_entry();
      u_nc.hold(held[k][63:16]);
      push_now(targets[k], held[k]);
    end
    foreach (targets[k]) begin
      wait_requested(held[k][63:16], 400);
    end
    wait_cycles(20);

    at = cycle + 10;
    foreach (readers[k]) begin
      script_pop(at + k, readers[k]);
    end
    foreach (targets[k]) begin
      u_nc.release_at(held[k][63:16], at + k);
    end
    run_script();
    wait_all_delivered();
    wait_cycles(20);
    foreach (targets[k]) begin
      expect_hit[targets[k]] = 1;
      pop_now(targets[k]);
      wait_delivered(targets[k]);
    end

    // each target four deep, every pop finding its line
    returned.delete();
    foreach (targets[k]) begin
      fill_ray(targets[k], 4 - model.depth[targets[k]], entries);
      foreach (entries[i]) begin
        returned.push_back(entries[i]);
      end
    end
    foreach (returned[i]) begin
      wait_returned(returned[i][63:16], 400);
      if (!addr_returned.exists(returned[i][63:16])) begin
        fail($sformatf("entry %h of a stack four deep with C = 4 and D = 4 not requested and returned within 400 cycles",
                       returned[i]));
      end
    end
    wait_cycles(20);
    foreach (targets[k]) begin
      while (model.depth[targets[k]] > 0) begin
        expect_hit[targets[k]] = 1;
        pop_now(targets[k]);
        wait_delivered(targets[k]);
      end
    end
  endtask

  // prefetch off and the node cache stalled, so that the pops wait as demands; the first pop
  // follows its push in the next cycle and takes the entry from the stack's write register
  task automatic case_demand_stalled(int slice);
    int rays [$];
    logic [63:0] entries [$];
    set_register(ADDR_SLICE_ENABLE, 32'h3F & ~(32'(1) << slice));
    wait_quiet(20);
    for (int i = 0; i < 6; i++) begin
      rays.push_back(slice * 64 + 3 * i + 1);
      fill_ray(rays[i], 2, entries);
    end
    u_nc.ready_percent = 0;
    script_push(cycle + 2, rays[0], new_entry());
    script_pop(cycle + 3, rays[0]);
    run_script();
    for (int i = 1; i < 6; i++) begin
      pop_now(rays[i]);
    end
    wait_cycles(60);
    u_nc.ready_percent = 100;
    wait_all_delivered();
    drain_rays(rays);
    set_register(ADDR_SLICE_ENABLE, 32'h3F);
  endtask

  // every bank of one slice filled twice, so that a slot lost in the first fill shows in the second
  task automatic case_slice_fill(int slice);
    int rays [$];
    for (int ray = 0; ray < 64; ray++) begin
      rays.push_back(slice * 64 + ray);
    end
    fill_banks(rays);
    fill_banks(rays);
  endtask

  // the slice's sign-off runs the workload alone, so the workload ends with these cases
  task automatic run_workload_cases();
    pop_age_limit = 1000;

    // clear the full load's rays
    wait_quiet(20);
    off_edge();
    pulse_rst(20.0);
    wait_ready();

    case_idle_returns();
    case_quiet_hit();
    case_pending_reverse(1);
    case_push_in_place(2);
    case_takeover_deep(3);
    case_write_buffer(0, 5, 9, 13, 1);
    case_write_buffer(3, 46, 50, 54, 2);
    case_write_buffer(4, 42, 50, 54, 3);
    case_write_buffer(1, 48, 52, 56, 0);
    case_demand_stalled(5);
    case_slice_fill(2);
  endtask

  task automatic run_cases();
    pop_age_limit = 2000;
    case_after_reset();
    case_bank_fill();
    case_model_demand_busy();
    case_model_stale_row();
    case_pop_return_offsets();
    case_pop_miss_then_push();
    case_same_cycle_pop_push();
    case_pending_table_full();
    case_demand_at_credit_limit();
    case_stalled_demand();
    case_successive_pops();
    case_deeper_than_credit();
    case_register_reset_parity();
    case_after_idle();
  endtask
