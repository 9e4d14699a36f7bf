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

  // four pops read banks A, A, B and B in successive cycles while lines of banks A, A, B and X return
  // with them: the third and fourth returns find the write buffer full and force its older line, of
  // bank A each time, while the pop of that cycle reads bank B
  task automatic case_write_buffer_banks(int slice);
    int bank_a;
    int bank_b;
    int bank_x;
    int readers [4];
    int targets [4];
    logic [63:0] held [4];
    logic [63:0] entries [$];
    logic [63:0] returned [$];
    longint at;
    bank_a = slice % 4;
    bank_b = (slice + 1) % 4;
    bank_x = (slice + 2) % 4;
    readers[0] = bank_ray(slice, bank_a, 0);
    readers[1] = bank_ray(slice, bank_a, 1);
    readers[2] = bank_ray(slice, bank_b, 0);
    readers[3] = bank_ray(slice, bank_b, 1);
    targets[0] = bank_ray(slice, bank_a, 2);
    targets[1] = bank_ray(slice, bank_a, 3);
    targets[2] = bank_ray(slice, bank_b, 2);
    targets[3] = bank_ray(slice, bank_x, 0);
    wait_quiet(20);

    // readers, one held line each
    foreach (readers[k]) begin
      fill_ray(readers[k], 1, entries);
      returned.push_back(entries[0]);
    end
    foreach (returned[k]) begin
      wait_returned(returned[k][63:16], 400);
    end

    // targets, their lines requested and kept back
    foreach (targets[k]) begin
      held[k] = new_entry();
      u_nc.hold(held[k][63:16]);
      push_now(targets[k], held[k]);
    end
    foreach (targets[k]) begin
      wait_requested(held[k][63:16], 400);
    end
    wait_cycles(20);

    // each return in the cycle of its pop
    at = cycle + 10;
    foreach (readers[k]) begin
      expect_hit[readers[k]] = 1;
      script_pop(at + k, readers[k]);
      u_nc.release_at(held[k][63:16], at + k);
    end
    run_script();
    wait_all_delivered();

    // A pop or return that slipped by a cycle would leave the buffer short of the full state, so the
    // case fails rather than pass without testing it.
    foreach (readers[k]) begin
      if (last_touch[readers[k]] != at + k) begin
        fail($sformatf("write buffer banks: pop of ray %0d taken in cycle %0d, planned for %0d",
                       readers[k], last_touch[readers[k]], at + k));
      end
      if (!addr_returned.exists(held[k][63:16]) || addr_returned[held[k][63:16]] != at + k) begin
        fail($sformatf("write buffer banks: line of ray %0d not returned in cycle %0d", targets[k], at + k));
      end
    end
    wait_cycles(20);

    // targets find the lines that waited
    foreach (targets[k]) begin
      expect_hit[targets[k]] = 1;
      pop_now(targets[k]);
      wait_delivered(targets[k]);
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

  // rays of the bank after the given one, which shares no lane with it at 2 to 4 lanes for banks 0 to 2
  function automatic void lane_fillers(int slice, int bank, int first, int count, ref int fillers [$]);
    for (int k = 0; k < count; k++) begin
      fillers.push_back(bank_ray(slice, (bank + 1) % 4, first + k));
    end
  endfunction

  // A lane offers a ray's entry while the slice has no prefetch credit, and the credit limit is lowered
  // under the waiting offer to the lines that the ray holds or fewer. Another ray of the lane then pushes
  // an entry, which must be prefetched with the latency of an idle block.
  task automatic case_lowered_limit_offer(int slice, int bank, int limit);
    int owner;
    int other;
    int fillers [$];
    logic [63:0] entries [$];
    logic [63:0] filler_entries [$];
    logic [63:0] entry;
    owner = bank_ray(slice, bank, 0);
    other = bank_ray(slice, bank, 3);
    lane_fillers(slice, bank, 1, 10, fillers);
    set_register(ADDR_SCAN_DISTANCE, 8);
    set_register(ADDR_CREDIT_LIMIT, 2);
    wait_quiet(20);

    // the owner holds the lines of its top two entries
    fill_ray(owner, 5, entries);
    wait_returned(entries[4][63:16], 400);
    wait_returned(entries[3][63:16], 400);
    wait_quiet(20);

    // prefetches of the next bank fill the output buffer and the prefetch queue
    u_nc.ready_percent = 0;
    foreach (fillers[k]) begin
      fill_ray(fillers[k], 1, filler_entries);
    end
    wait_cycles(60);

    // a third credit lets the owner's lane offer its third entry, which waits for a queue credit
    set_register(ADDR_CREDIT_LIMIT, 3);
    wait_cycles(30);
    set_register(ADDR_CREDIT_LIMIT, limit);
    u_nc.ready_percent = 100;
    wait_quiet(20);
    wait_cycles(20);

    entry = new_entry();
    push_now(other, entry);
    time_rise(TIMED_FREE_CREDIT, other, entry[63:16], last_push[other]);
    wait_quiet(20);
    expect_requests(entries[2], 0, $sformatf("credit limit lowered to %0d under an offer", limit));

    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
    fillers.push_back(owner);
    fillers.push_back(other);
    drain_rays(fillers);
  endtask

  // The same with the ray's own demand taking its last credit under the offer: the demand's line is held
  // back, and another ray of the lane must still be prefetched meanwhile.
  task automatic case_demand_under_offer(int slice, int bank);
    int owner;
    int other;
    int fillers [$];
    int demanders [$];
    logic [63:0] entries [$];
    logic [63:0] filler_entries [$];
    logic [63:0] top;
    logic [63:0] entry;
    owner = bank_ray(slice, bank, 0);
    other = bank_ray(slice, bank, 3);
    lane_fillers(slice, bank, 1, 10, fillers);
    lane_fillers(slice, bank, 11, 2, demanders);
    set_register(ADDR_SCAN_DISTANCE, 8);
    set_register(ADDR_CREDIT_LIMIT, 1);
    wait_quiet(20);

    // the owner holds the line of its upper entry
    fill_ray(owner, 2, entries);
    wait_returned(entries[1][63:16], 400);
    wait_quiet(20);

    // no prefetch credit left, then two demands fill the demand queue
    u_nc.ready_percent = 0;
    foreach (fillers[k]) begin
      fill_ray(fillers[k], 1, filler_entries);
    end
    wait_cycles(60);
    foreach (demanders[k]) begin
      fill_ray(demanders[k], 1, filler_entries);
    end
    wait_cycles(10);
    foreach (demanders[k]) begin
      pop_now(demanders[k]);
    end

    // the owner's pop of a new top waits for a demand credit
    top = new_entry();
    push_now(owner, top);
    wait_cycles(10);
    pop_now(owner);
    wait_cycles(20);

    // a second credit lets the lane offer the owner's lower entry, then one request leaves and the
    // owner's demand takes that credit
    set_register(ADDR_CREDIT_LIMIT, 2);
    wait_cycles(30);
    u_nc.hold(top[63:16]);
    @(negedge clk);
    wait_ns(clk_period_ns / 4.0);
    u_nc.ready_percent = 100;
    @(negedge clk);
    wait_ns(clk_period_ns / 4.0);
    u_nc.ready_percent = 0;
    wait_cycles(40);
    u_nc.ready_percent = 100;
    wait_requested(top[63:16], 200);
    if (!addr_requests.exists(top[63:16])) begin
      fail($sformatf("demand of ray %0d for %h not requested", owner, top));
    end
    wait_cycles(60);

    entry = new_entry();
    push_now(other, entry);
    wait_requested(entry[63:16], 400);
    if (!addr_requests.exists(entry[63:16])) begin
      fail($sformatf("entry %h of ray %0d, whose credit is free, not requested within 400 cycles while the demand of ray %0d in its lane is held",
                     entry, other, owner));
    end
    u_nc.release_at(top[63:16], cycle + 2);
    wait_all_delivered();

    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
    fillers.push_back(owner);
    fillers.push_back(other);
    drain_rays(fillers);
  endtask

  // A pop whose line is back waits for seven other pending entries at most, and its slice gets a replay
  // token every 7 cycles (a decision, then REPLAY_HOLDOFF). From the return: 3 cycles to the slice, 1 to
  // replay_request, 1 to the ingress sample, up to 6 of a holdoff, 7 tokens of 7 cycles, the token's own
  // cycle and 7 to tu_line_valid, 68 in all. A token that meets a forced bank does nothing, so a second
  // round of eight tokens is allowed for.
  localparam int REPLAY_WAIT_LIMIT = 68 + 8 * 7;

  bit replay_watch = 0;
  int replay_wait_longest = 0;

  always @(negedge clk) begin
    if (replay_watch && tu_line_valid && model.waiting[tu_line_ray]) begin
      int ray;
      logic [47:0] address;
      longint since;
      ray = int'(tu_line_ray);
      address = model.waiting_entry[ray][63:16];
      since = model.waiting_cycle[ray];
      if (addr_returned.exists(address) && addr_returned[address] > since) begin
        since = addr_returned[address];
      end
      if (cycle - since > replay_wait_longest) begin
        replay_wait_longest = int'(cycle - since);
      end
      if (cycle - since > REPLAY_WAIT_LIMIT) begin
        fail($sformatf("pop of ray %0d in cycle %0d delivered %0d cycles after its line was back in cycle %0d, limit %0d",
                       ray, model.waiting_cycle[ray], cycle - since, since, REPLAY_WAIT_LIMIT));
      end
    end
  end

  // sixteen rays of one slice, a push and a pop in most cycles, every line back after 9 cycles
  task automatic case_replay_under_load(int slice, int cycles);
    int rays [$];
    longint stop;
    for (int index = 0; index < 16; index++) begin
      rays.push_back(bank_ray(slice, index % 4, index / 4));
    end
    set_register(ADDR_CREDIT_LIMIT, 4);
    set_register(ADDR_SCAN_DISTANCE, 4);
    wait_quiet(20);
    u_nc.delay_min = 9;
    u_nc.delay_max = 9;
    replay_wait_longest = 0;
    measure_enabled = 0;
    replay_watch = 1;
    stop = cycle + cycles;
    while (cycle < stop) begin
      int pop_ray;
      int push_ray;
      int poppable [$];
      @(negedge clk);
      pop_ray = -1;
      push_ray = -1;
      poppable.delete();
      foreach (rays[i]) begin
        if (model.depth[rays[i]] > 0 && !model.waiting[rays[i]]) begin
          poppable.push_back(rays[i]);
        end
      end
      if (poppable.size() > 0 && chance(70)) begin
        pop_ray = poppable[random_range(0, poppable.size() - 1)];
      end
      if (chance(70)) begin
        if (pop_ray >= 0 && chance(30)) begin
          push_ray = pop_ray;
        end else begin
          push_ray = rays[random_range(0, 15)];
        end
        if (model.depth[push_ray] - (push_ray == pop_ray && tu_pop_ready ? 1 : 0) >= 8) begin
          push_ray = -1;
        end
      end
      tu_pop_valid = pop_ray >= 0;
      tu_pop_ray = pop_ray >= 0 ? 9'(pop_ray) : 9'(rays[0]);
      tu_push_valid = push_ray >= 0;
      tu_push_ray = push_ray >= 0 ? 9'(push_ray) : 9'(rays[0]);
      tu_push_entry = new_entry();
    end
    @(negedge clk);
    tu_pop_valid = 0;
    tu_push_valid = 0;
    drain_rays(rays);
    measure_enabled = 1;
    replay_watch = 0;
    $display("npf_tb: replay under load in slice %0d: longest wait after the line was back %0d cycles (limit %0d)",
             slice, replay_wait_longest, REPLAY_WAIT_LIMIT);
    u_nc.delay_min = 1;
    u_nc.delay_max = 20;
  endtask

  // Every bank of the slice keeps one ray's prefetched line, so that its first free slot is taken and not given
  // back. A second ray of the bank must still be prefetched with the latency of an idle block, and a third ray's
  // pop, with prefetch off, requested with the demand latency.
  task automatic case_next_free_slot(int slice);
    int rays [$];
    int delay_min;
    int delay_max;
    logic [63:0] entry;
    logic [63:0] entries [$];
    delay_min = u_nc.delay_min;
    delay_max = u_nc.delay_max;
    u_nc.delay_min = 1;
    u_nc.delay_max = 1;
    wait_quiet(20);

    // one line in every bank
    for (int bank = 0; bank < 4; bank++) begin
      rays.push_back(bank_ray(slice, bank, 13));
      entry = new_entry();
      entries.push_back(entry);
      push_now(rays[bank], entry);
    end
    foreach (entries[k]) begin
      wait_returned(entries[k][63:16], 100);
    end
    wait_cycles(10);

    // prefetch into the next slot
    for (int bank = 0; bank < 4; bank++) begin
      int ray;
      ray = bank_ray(slice, bank, 14);
      rays.push_back(ray);
      entry = new_entry();
      push_now(ray, entry);
      time_rise(TIMED_FREE_CREDIT, ray, entry[63:16], last_push[ray]);
      wait_returned(entry[63:16], 100);
    end

    // demands with two slots of each bank taken
    set_register(ADDR_SLICE_ENABLE, 32'h3F & ~(32'(1) << slice));
    wait_cycles(20);
    for (int bank = 0; bank < 4; bank++) begin
      int ray;
      ray = bank_ray(slice, bank, 15);
      rays.push_back(ray);
      entry = new_entry();
      script_push(cycle + 1, ray, entry);
      script_pop(cycle + 2, ray);
      run_script();
      time_rise(TIMED_DEMAND, ray, entry[63:16], last_touch[ray]);
      wait_delivered(ray);
    end

    set_register(ADDR_SLICE_ENABLE, 32'h3F);
    u_nc.delay_min = delay_min;
    u_nc.delay_max = delay_max;
    drain_rays(rays);
  endtask

  // ray of the tag's slice with a stack entry whose line was returned to the tag's slot, other than the given node
  function automatic int slot_holder(logic [10:0] tag, logic [47:0] except);
    int slice;
    slice = int'(tag[10:8]);
    if (slice > 5) begin
      return -1;
    end
    for (int ray = slice * 64; ray < slice * 64 + 64; ray++) begin
      for (int index = 0; index < model.depth[ray]; index++) begin
        logic [47:0] address;
        address = model.stack[ray][index][63:16];
        if (address != except && addr_tag.exists(address) && addr_tag[address] == tag) begin
          return ray;
        end
      end
    end
    return -1;
  endfunction

  // C = 4, D = 8: the 64 rays of the slice hold four lines each, which fills every slot of its four line banks.
  // Each ray in turn then gives up its top two lines and pushes two entries, which must be prefetched with the
  // latency of an idle block into the two slots that its pops freed.
  task automatic case_full_bank_refill(int slice);
    logic [63:0] filled [64][4];
    logic [10:0] filled_tag [64][4];
    int slot_line [4][64];
    string fill_listing [4];
    string refill_listing [4];
    int rays [$];
    int delay_min;
    int delay_max;
    longint enabled;
    logic [47:0] requested;
    delay_min = u_nc.delay_min;
    delay_max = u_nc.delay_max;
    u_nc.delay_min = 1;
    u_nc.delay_max = 1;
    set_register(ADDR_SCAN_DISTANCE, 8);
    set_register(ADDR_SLICE_ENABLE, 32'h3F & ~(32'(1) << slice));
    wait_quiet(20);

    // four entries a ray with the prefetch off
    for (int index = 0; index < 64; index++) begin
      logic [63:0] entries [$];
      rays.push_back(slice * 64 + index);
      fill_ray(rays[index], 4, entries);
      foreach (entries[depth]) begin
        filled[index][depth] = entries[depth];
      end
    end

    // every line requested and returned, each into a slot of its own
    set_register(ADDR_SLICE_ENABLE, 32'h3F);
    enabled = cycle;
    foreach (slot_line[bank, slot]) begin
      slot_line[bank][slot] = -1;
    end
    for (int index = 0; index < 64; index++) begin
      for (int depth = 0; depth < 4; depth++) begin
        logic [47:0] address;
        logic [10:0] tag;
        address = filled[index][depth][63:16];
        wait_returned(address, int'(enabled + 1000 - cycle));
        filled_tag[index][depth] = '1;
        if (!addr_tag.exists(address) || addr_outstanding[address] != 0) begin
          fail($sformatf("full bank refill: entry %h of ray %0d at depth %0d not returned within 1000 cycles of the slice's enable",
                         filled[index][depth], rays[index], depth));
          continue;
        end
        tag = addr_tag[address];
        filled_tag[index][depth] = tag;
        if (int'(tag[10:8]) != slice) begin
          fail($sformatf("full bank refill: line of ray %0d at depth %0d has tag %h, not of slice %0d",
                         rays[index], depth, tag, slice));
        end else if (slot_line[tag[7:6]][tag[5:0]] >= 0) begin
          fail($sformatf("full bank refill: slot %0d of bank %0d holds the lines of ray %0d at depth %0d and of ray %0d at depth %0d",
                         tag[5:0], tag[7:6], rays[slot_line[tag[7:6]][tag[5:0]] / 4],
                         slot_line[tag[7:6]][tag[5:0]] % 4, rays[index], depth));
        end else begin
          slot_line[tag[7:6]][tag[5:0]] = index * 4 + depth;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      int used;
      used = 0;
      for (int slot = 0; slot < 64; slot++) begin
        if (slot_line[bank][slot] >= 0) begin
          used++;
        end
      end
      if (used != 64) begin
        fail($sformatf("full bank refill: %0d of the 64 slots of bank %0d of slice %0d hold a line", used, bank, slice));
      end
    end

    // slots by ray, from the bottom entry up
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 64; index++) begin
        string slots;
        bit any;
        slots = "";
        any = 0;
        for (int depth = 0; depth < 4; depth++) begin
          if (int'(filled_tag[index][depth][10:8]) == slice && int'(filled_tag[index][depth][7:6]) == bank) begin
            slots = {slots, $sformatf("%s%0d", depth > 0 ? "," : "", filled_tag[index][depth][5:0])};
            any = 1;
          end else begin
            slots = {slots, depth > 0 ? ",-" : "-"};
          end
        end
        if (any) begin
          fill_listing[bank] = {fill_listing[bank], $sformatf(" %0d:%s", rays[index], slots)};
        end
      end
      $display("npf_tb: slice %0d bank %0d filled, ray:slots from the bottom entry up:%s", slice, bank,
               fill_listing[bank]);
    end

    // each ray alone: two pops that find their lines, then two pushes into the freed slots
    foreach (rays[index]) begin
      int ray;
      logic [10:0] freed [2];
      logic [10:0] taken [2];
      ray = rays[index];
      for (int k = 0; k < 2; k++) begin
        logic [63:0] top;
        top = model.top(ray);
        freed[k] = addr_tag[top[63:16]];
        expect_hit[ray] = 1;
        pop_now(ray);
        wait_delivered(ray);
      end
      for (int k = 0; k < 2; k++) begin
        logic [63:0] entry;
        int holder;
        if (index > 0 || k > 0) begin
          wait_returned(requested, 100);
        end
        entry = new_entry();
        requested = entry[63:16];
        push_now(ray, entry);
        time_rise(TIMED_FREE_CREDIT, ray, requested, last_push[ray]);
        taken[k] = nc_req_tag;
        if (!(nc_req_valid && nc_req_addr == requested)) begin
          continue;
        end
        holder = slot_holder(taken[k], requested);
        if (holder >= 0) begin
          fail($sformatf("full bank refill: entry %h of ray %0d requested with tag %h, whose slot holds a line of ray %0d",
                         entry, ray, taken[k], holder));
        end
      end
      refill_listing[freed[0][7:6]] = {refill_listing[freed[0][7:6]], $sformatf(" %0d:%0d,%0d>%0d,%0d", ray,
                                       freed[0][5:0], freed[1][5:0], taken[0][5:0], taken[1][5:0])};
    end
    for (int bank = 0; bank < 4; bank++) begin
      $display("npf_tb: slice %0d bank %0d refilled, ray:slots freed by the two pops>slots of the two pushes:%s",
               slice, bank, refill_listing[bank]);
    end

    drain_rays(rays);
    set_register(ADDR_SCAN_DISTANCE, 4);
    u_nc.delay_min = delay_min;
    u_nc.delay_max = delay_max;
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
    case_lowered_limit_offer(0, 0, 1);
    case_lowered_limit_offer(4, 2, 2);
    case_demand_under_offer(1, 0);
    case_replay_under_load(3, 1500);
    // the slice's own sign-off places its mutants in u_slice_0
    case_next_free_slot(0);
    case_next_free_slot(5);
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
