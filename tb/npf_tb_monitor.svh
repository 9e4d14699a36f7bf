  // reset window: from rst_n asserted until tu_push_ready is first high after the release
  bit checks_armed = 0;
  int reset_edges = 0;
  bit reset_window = 1;
  int release_edges = 0;
  bit released = 0;
  int ready_edges_low = 1000;
  int ready_edges_high = 0;
  bit rst_changed = 0;

  // earliest ready edge after the release of rst_n, two sooner in test mode
  int ready_first = 6;

  // node addresses and tags
  int addr_outstanding [logic [47:0]];
  int addr_requests [logic [47:0]];
  longint addr_returned [logic [47:0]];
  logic [10:0] addr_tag [logic [47:0]];
  int addr_pushes [logic [47:0]];
  int address_ray [logic [47:0]];
  int live_count [logic [50:0]];
  bit tag_out [2048] = '{default: 0};
  logic [47:0] tag_address [2048] = '{default: 0};
  int ray_outstanding [RAYS] = '{default: 0};
  longint bank_returns [32][$];
  longint requests_seen = 0;
  longint returns_seen = 0;
  longint bogus_counted = 0;
  longint bogus_ignored = 0;

  // pop-to-line latency
  bit measure_enabled = 1;
  bit pop_measured [RAYS] = '{default: 0};
  int pop_requests [RAYS] = '{default: 0};
  logic [4:0] pop_bank [RAYS] = '{default: 0};
  logic [47:0] pop_address [RAYS] = '{default: 0};
  bit expect_hit [RAYS] = '{default: 0};
  longint measured_pops = 0;
  longint unmeasured_pops = 0;
  longint hit_pops = 0;
  int max_latency = 0;
  longint last_touch [RAYS] = '{default: 0};
  longint last_push [RAYS] = '{default: 0};

  // throughput window
  bit window_open = 0;
  longint window_lines = 0;
  longint window_cycles = 0;
  longint lines_total = 0;

  // SLICE_ENABLE as seen by the checks; -1 while the bit is 1
  longint enable_off_since [6] = '{-1, -1, -1, -1, -1, -1};
  int credit_high = 4;
  longint credit_high_until = 0;

  int pop_age_limit = 3000;
  int notes = 0;
  longint last_offer_cycle = 0;
  longint last_tu_cycle = 0;

  // tu_pop_ready in the middle of the cycle, after the inputs have changed
  logic pop_ready_mid = '0;
  bit pop_ready_mid_valid = 0;

  always @(negedge clk) begin
    #(clk_period_ns / 4.0 * 1ns);
    pop_ready_mid = tu_pop_ready;
    pop_ready_mid_valid = 1;
  end

  // rst_n as its own process last saw it, and the time of its last assertion
  logic rst_n_seen = 1;
  realtime rst_asserted_ns = -1.0;

  always @(rst_n) begin
    rst_changed = 1;
    rst_n_seen = rst_n;
    if (!rst_n) begin
      rst_asserted_ns = $realtime;
    end
  end

  always @(negedge rst_n) begin
    model.reset(cycle);
    addr_outstanding.delete();
    addr_requests.delete();
    addr_returned.delete();
    addr_tag.delete();
    live_count.delete();
    for (int t = 0; t < 2048; t++) begin
      tag_out[t] = 0;
    end
    for (int r = 0; r < RAYS; r++) begin
      ray_outstanding[r] = 0;
      pop_measured[r] = 0;
      expect_hit[r] = 0;
    end
    for (int s = 0; s < 6; s++) begin
      enable_off_since[s] = -1;
    end
    credit_high = 4;
    reset_window = 1;
    released = 0;
    traffic_reset();
  end

  always @(posedge rst_n) begin
    release_edges = 0;
    released = 1;
    ready_first = test_mode ? 4 : 6;
  end

  function automatic int slice_of_ray(int ray);
    return ray >> 6;
  endfunction

  function automatic bit demand_pending(int slice, logic [47:0] address);
    for (int r = slice * 64; r < slice * 64 + 64; r++) begin
      if (model.waiting[r] && model.waiting_entry[r][63:16] == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // configuration as the checks use it
  task automatic follow_configuration(longint c);
    logic [5:0] enable;
    int limit;
    enable = model.config_value[0][5:0];
    if (model.config_other_valid[0]) begin
      enable |= model.config_other[0][5:0];
    end
    if (u_reg.write_in_flight && u_reg.flight_address == ADDR_SLICE_ENABLE) begin
      enable |= u_reg.flight_data[5:0];
    end
    for (int s = 0; s < 6; s++) begin
      if (enable[s]) begin
        enable_off_since[s] = -1;
      end else if (enable_off_since[s] < 0) begin
        enable_off_since[s] = c;
      end
    end
    limit = model.config_value[1];
    if (model.config_other_valid[1] && model.config_other[1] > limit) begin
      limit = model.config_other[1];
    end
    if (u_reg.write_in_flight && u_reg.flight_address == ADDR_CREDIT_LIMIT
        && model.stored_value(ADDR_CREDIT_LIMIT, u_reg.flight_data) > limit) begin
      limit = model.stored_value(ADDR_CREDIT_LIMIT, u_reg.flight_data);
    end
    if (limit >= credit_high) begin
      credit_high = limit;
      credit_high_until = c + 500;
    end else if (c > credit_high_until) begin
      credit_high = limit;
    end
  endtask

  // rst_n as it was at the previous rising edge of clk
  bit rst_n_before_edge;

  always @(posedge clk) begin
    rst_n_before_edge <= rst_n;
  end

  // checks at every rising edge of clk, on the values of the cycle that ends there
  always @(posedge clk) begin
    longint c;
    bit push_taken;
    bit pop_taken;
    bit rst_n_cycle;
    c = cycle;

    // An edge in the time step that asserts rst_n may see rst_n low before the asynchronous clear has acted,
    // so its outputs are judged as those of a cycle out of reset.
    rst_n_cycle = rst_n || rst_n_seen || rst_asserted_ns == $realtime;

    // outputs are judged once the reset has acted for a few edges
    if (!rst_n && reset_edges < 3) begin
      reset_edges++;
      checks_armed = reset_edges == 3;
    end

    if (checks_armed) begin
      // line outputs
      // the specification lets the last line stay until the first edge after rst_n falls
      if (!tu_line_valid && !(!rst_n && rst_n_before_edge) &&
          (tu_line_ray !== 0 || tu_line_entry !== 0 || tu_line_data !== 0)) begin
        fail($sformatf("tu_line_ray %h, tu_line_entry %h or tu_line_data not 0 while tu_line_valid is low (rst_n %b)",
                       tu_line_ray, tu_line_entry, rst_n));
      end
      if ($isunknown({tu_line_valid, tu_push_ready, tu_pop_ready, nc_req_valid, reg_ack})) begin
        fail("control output unknown");
      end

      // readies around a reset of the clk domain
      if (!rst_n_cycle) begin
        if (tu_push_ready || tu_pop_ready || nc_req_valid || tu_line_valid) begin
          fail("tu_push_ready, tu_pop_ready, nc_req_valid or tu_line_valid high while rst_n is asserted");
        end
      end else if (reset_window && released) begin
        release_edges++;
        if (tu_push_ready) begin
          if (release_edges - 1 < ready_edges_low) begin
            ready_edges_low = release_edges - 1;
          end
          if (release_edges - 1 > ready_edges_high) begin
            ready_edges_high = release_edges - 1;
          end
          if (release_edges - 1 < ready_first || release_edges - 1 > ready_first + 1) begin
            fail($sformatf("tu_push_ready rose %0d cycles after the release of rst_n, expected %0d or %0d",
                           release_edges - 1, ready_first, ready_first + 1));
          end
          reset_window = 0;
        end else if (release_edges - 1 > ready_first + 1) begin
          fail($sformatf("tu_push_ready still low %0d cycles after the release of rst_n", ready_first + 1));
          reset_window = 0;
        end
        if (release_edges - 1 < ready_first && (tu_pop_ready || nc_req_valid)) begin
          fail($sformatf("tu_pop_ready or nc_req_valid high less than %0d cycles after the release of rst_n",
                         ready_first));
        end
      end else if (!tu_push_ready && !reset_window) begin
        fail("tu_push_ready low outside reset");
      end

      if (pop_ready_mid_valid && !rst_changed && rst_n && pop_ready_mid !== tu_pop_ready) begin
        fail("tu_pop_ready changed in the middle of a cycle");
      end
    end
    pop_ready_mid_valid = 0;
    rst_changed = 0;

    follow_configuration(c);
    push_taken = tu_push_valid && tu_push_ready && rst_n;
    pop_taken = tu_pop_valid && tu_pop_ready && rst_n;
    if (push_taken || pop_taken) begin
      last_tu_cycle = c;
    end
    if (nc_req_valid) begin
      last_offer_cycle = c;
    end

    // returns, ahead of the pops of the same cycle
    if (nc_rsp_valid && rst_n) begin
      logic [10:0] tag;
      tag = nc_rsp_tag;
      if (tag_out[tag]) begin
        logic [47:0] address;
        address = tag_address[tag];
        tag_out[tag] = 0;
        addr_outstanding[address]--;
        addr_returned[address] = c;
        addr_tag[address] = tag;
        if (address_ray.exists(address) && addr_pushes[address] == 1) begin
          ray_outstanding[address_ray[address]]--;
        end
        bank_returns[tag[10:6]].push_back(c);
        while (bank_returns[tag[10:6]].size() > 0 && bank_returns[tag[10:6]][0] < c - 64) begin
          void'(bank_returns[tag[10:6]].pop_front());
        end
        returns_seen++;
      end else if (!reset_window) begin
        model.dropped_return(c);
        bogus_counted++;
      end else begin
        bogus_ignored++;
      end
    end else if (nc_rsp_valid) begin
      bogus_ignored++;
    end

    // requests
    if (nc_req_valid && nc_req_ready && rst_n) begin
      logic [47:0] address;
      logic [10:0] tag;
      int slice;
      address = nc_req_addr;
      tag = nc_req_tag;
      slice = int'(tag[10:8]);
      requests_seen++;
      if (slice > 5) begin
        fail($sformatf("request %h with tag %h names slice %0d", address, tag, slice));
      end else begin
        if (!live_count.exists({tag[10:8], address}) || live_count[{tag[10:8], address}] <= 0) begin
          fail($sformatf("request %h tag %h is for no entry held by slice %0d", address, tag, slice));
        end
        if (enable_off_since[slice] >= 0 && c - enable_off_since[slice] > 64 && !demand_pending(slice, address)) begin
          fail($sformatf("prefetch request %h from slice %0d whose SLICE_ENABLE bit is 0", address, slice));
        end
      end
      if (u_reg.trace) begin
        $display("trace: cycle %0d request %h tag %h ray %0d", c, address, tag,
                 address_ray.exists(address) ? address_ray[address] : -1);
      end
      tag_out[tag] = 1;
      tag_address[tag] = address;
      if (!addr_outstanding.exists(address)) begin
        addr_outstanding[address] = 0;
        addr_requests[address] = 0;
      end
      addr_outstanding[address]++;
      addr_requests[address]++;
      if (address_ray.exists(address) && addr_pushes[address] == 1) begin
        int ray;
        ray = address_ray[address];
        ray_outstanding[ray]++;
        if (ray_outstanding[ray] > credit_high) begin
          string list;
          list = "";
          for (int t = 0; t < 2048; t++) begin
            if (tag_out[t] && address_ray.exists(tag_address[t]) && address_ray[tag_address[t]] == ray) begin
              list = {list, $sformatf(" %h tag %h", tag_address[t], 11'(t))};
            end
          end
          fail($sformatf("ray %0d has %0d requests outstanding with CREDIT_LIMIT %0d since cycle %0d:%s (pop waiting for %h: %b)",
                         ray, ray_outstanding[ray], credit_high, credit_high_until - 500, list,
                         model.waiting_entry[ray][63:16], model.waiting[ray]));
        end
      end
    end

    if (u_reg.trace && (pop_taken || push_taken)) begin
      $display("trace: cycle %0d%s%s", c, pop_taken ? $sformatf(" pop %0d", tu_pop_ray) : "",
               push_taken ? $sformatf(" push %0d %h", tu_push_ray, tu_push_entry) : "");
    end
    if (u_reg.trace && nc_rsp_valid) begin
      $display("trace: cycle %0d return tag %h", c, nc_rsp_tag);
    end

    // pop
    if (pop_taken) begin
      logic [63:0] entry;
      pop_outcome_t outcome;
      int ray;
      ray = int'(tu_pop_ray);
      outcome = model.pop(c, ray, entry);
      last_touch[ray] = c;
      if (outcome == POP_TAKEN) begin
        logic [47:0] address;
        address = entry[63:16];
        pop_address[ray] = address;
        pop_measured[ray] = measure_enabled && addr_pushes.exists(address) && addr_pushes[address] == 1
                            && addr_returned.exists(address) && addr_outstanding[address] == 0;
        if (pop_measured[ray]) begin
          pop_requests[ray] = addr_requests[address];
          pop_bank[ray] = addr_tag[address][10:6];
        end
      end
      if (outcome != POP_TAKEN && notes < 10) begin
        notes++;
        $display("note: cycle %0d pop of ray %0d dropped as %s", c, ray, outcome.name());
      end
      traffic_popped(ray, outcome);
    end

    // line out
    if (tu_line_valid) begin
      string why;
      longint pop_cycle;
      int ray;
      int latency;
      ray = int'(tu_line_ray);
      lines_total++;
      if (window_open) begin
        window_lines++;
      end
      why = model.line(c, ray, tu_line_entry, tu_line_data, pop_cycle);
      if (why != "") begin
        fail(why);
      end else begin
        logic [47:0] address;
        address = tu_line_entry[63:16];
        latency = int'(c - pop_cycle) - 1;
        if (live_count.exists({3'(ray >> 6), address})) begin
          live_count[{3'(ray >> 6), address}]--;
        end
        if (latency == 6) begin
          hit_pops++;
        end
        if (expect_hit[ray]) begin
          expect_hit[ray] = 0;
          if (latency != 6) begin
            fail($sformatf("pop of ray %0d in cycle %0d should have found its line: delivered after %0d cycles",
                           ray, pop_cycle, latency));
          end
        end
        if (pop_measured[ray]) begin
          int crowd;
          crowd = 0;
          foreach (bank_returns[pop_bank[ray]][i]) begin
            if (bank_returns[pop_bank[ray]][i] >= pop_cycle - 16 && bank_returns[pop_bank[ray]][i] <= pop_cycle + 4) begin
              crowd++;
            end
          end
          if (addr_requests[address] == pop_requests[ray] && crowd < 3) begin
            measured_pops++;
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (latency != 6) begin
              fail($sformatf("pop of ray %0d in cycle %0d found its line but was delivered after %0d cycles, expected 6",
                             ray, pop_cycle, latency));
            end
          end else begin
            unmeasured_pops++;
          end
        end else begin
          unmeasured_pops++;
        end
        pop_measured[ray] = 0;
        traffic_delivered(ray, latency);
      end
    end
    if (window_open) begin
      window_cycles++;
    end

    // push
    if (push_taken) begin
      int ray;
      logic [47:0] address;
      ray = int'(tu_push_ray);
      address = tu_push_entry[63:16];
      last_touch[ray] = c;
      last_push[ray] = c;
      if (model.push(c, ray, tu_push_entry) != PUSH_TAKEN) begin
        if (notes < 10) begin
          notes++;
          $display("note: cycle %0d push of ray %0d dropped, stack full", c, ray);
        end
      end else begin
        if (!addr_pushes.exists(address)) begin
          addr_pushes[address] = 0;
        end
        addr_pushes[address]++;
        address_ray[address] = ray;
        if (!live_count.exists({3'(ray >> 6), address})) begin
          live_count[{3'(ray >> 6), address}] = 0;
        end
        live_count[{3'(ray >> 6), address}]++;
      end
      traffic_pushed(ray);
    end

    // every pop is delivered in bounded time
    if (c[5:0] == 0 && model.waiting_count > 0) begin
      int ray;
      longint age;
      age = model.oldest_wait(c, ray);
      if (age > pop_age_limit) begin
        logic [47:0] address;
        address = model.waiting_entry[ray][63:16];
        fail($sformatf("pop of ray %0d waits %0d cycles for its line, limit %0d (node %h: %0d requests, %0d outstanding, %s, %s)",
                       ray, age, pop_age_limit, address,
                       addr_requests.exists(address) ? addr_requests[address] : 0,
                       addr_outstanding.exists(address) ? addr_outstanding[address] : 0,
                       addr_returned.exists(address) ? $sformatf("returned in cycle %0d", addr_returned[address]) : "never returned",
                       u_nc.is_held(address) ? "held by the test" : "not held"));
        model.waiting[ray] = 0;
        model.waiting_count--;
      end
    end

    cycle++;
  end
