  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_RANDOM,
    TRAFFIC_WORKLOAD
  } traffic_t;

  traffic_t traffic = TRAFFIC_NONE;

  // random traffic settings
  int ray_first = 0;
  int ray_count = RAYS;
  int pop_percent = 50;
  int push_percent = 50;
  int depth_cap = 6;
  int min_gap = 0;
  int fresh_percent = 0;
  int shared_percent = 0;
  int early_percent = 0;
  int empty_percent = 0;
  int full_percent = 0;
  int full_rays [$] = '{default: 0};

  // stack entries: addresses are a bijection of a counter, so every pushed entry has its own node
  longint unsigned entry_counter = 0;
  logic [47:0] address_salt = '0;

  function automatic logic [47:0] node_address(longint unsigned number);
    logic [47:0] mixed;
    mixed = 48'(number) * 48'h5DEECE66D + address_salt;
    mixed ^= mixed >> 17;
    mixed = mixed * 48'hB5AD4ECEDA1D;
    return mixed;
  endfunction

  function automatic logic [63:0] new_entry();
    logic [47:0] address;
    entry_counter++;
    address = node_address(entry_counter);
    return {address, 16'(random64())};
  endfunction

  // a few nodes that several rays push
  function automatic logic [63:0] shared_entry();
    return {node_address(64'h0000_8000_0000_0000 + longint'(random_range(0, 15))), 16'(random64())};
  endfunction

  int recent_pushes [$] = '{default: 0};

  // workload state
  int workload_phase = 0;
  int fill_target [RAYS] = '{default: 0};
  int fill_pointer = 0;
  int pop_pointer = 0;
  int push_queue [$] = '{default: 0};
  int queued_pushes [RAYS] = '{default: 0};
  longint stalled_pop_cycles = 0;

  function automatic void traffic_reset();
    push_queue.delete();
    recent_pushes.delete();
    for (int r = 0; r < RAYS; r++) begin
      queued_pushes[r] = 0;
    end
  endfunction

  function automatic bit may_pop(int ray);
    return model.depth[ray] > 0 && !model.waiting[ray] && cycle - last_touch[ray] >= min_gap;
  endfunction

  function automatic int pick_pop_ray();
    if (fresh_percent > 0 && recent_pushes.size() > 0 && chance(fresh_percent)) begin
      for (int i = recent_pushes.size() - 1; i >= 0; i--) begin
        if (model.depth[recent_pushes[i]] > 0 && !model.waiting[recent_pushes[i]]) begin
          return recent_pushes[i];
        end
      end
    end
    for (int tries = 0; tries < 16; tries++) begin
      int ray;
      ray = ray_first + random_range(0, ray_count - 1);
      if (may_pop(ray)) begin
        return ray;
      end
    end
    return -1;
  endfunction

  function automatic int pick_ray(int depth_low, int depth_high, bit waiting_wanted);
    for (int tries = 0; tries < 24; tries++) begin
      int ray;
      ray = ray_first + random_range(0, ray_count - 1);
      if (model.depth[ray] >= depth_low && model.depth[ray] <= depth_high && model.waiting[ray] == waiting_wanted) begin
        return ray;
      end
    end
    return -1;
  endfunction

  task automatic random_traffic();
    int pop_ray;
    int push_ray;
    bit pop_legal;
    pop_ray = -1;
    pop_legal = 0;
    push_ray = -1;

    if (chance(early_percent)) begin
      pop_ray = pick_ray(0, 8, 1);
    end else if (chance(empty_percent)) begin
      pop_ray = pick_ray(0, 0, 0);
    end else if (chance(pop_percent)) begin
      pop_ray = pick_pop_ray();
      pop_legal = pop_ray >= 0;
    end

    if (full_rays.size() > 0 && chance(full_percent)) begin
      push_ray = full_rays[random_range(0, full_rays.size() - 1)];
      if (push_ray == pop_ray || model.depth[push_ray] != 8) begin
        push_ray = -1;
      end
    end else if (chance(push_percent)) begin
      for (int tries = 0; tries < 16; tries++) begin
        int ray;
        int after;
        ray = ray_first + random_range(0, ray_count - 1);
        after = model.depth[ray] - ((ray == pop_ray && pop_legal) ? 1 : 0);
        if (after < depth_cap && after < 8) begin
          push_ray = ray;
          break;
        end
      end
    end

    tu_pop_valid = pop_ray >= 0;
    tu_pop_ray = pop_ray >= 0 ? 9'(pop_ray) : 9'(random_range(0, 383));
    tu_push_valid = push_ray >= 0;
    tu_push_ray = push_ray >= 0 ? 9'(push_ray) : 9'(random_range(0, 383));
    tu_push_entry = (shared_percent > 0 && chance(shared_percent)) ? shared_entry() : new_entry();
  endtask

  task automatic workload_traffic();
    tu_pop_valid = 0;
    tu_push_valid = 0;
    if (workload_phase == 0) begin
      for (int i = 0; i < RAYS; i++) begin
        int ray;
        ray = (fill_pointer + i) % RAYS;
        if (model.depth[ray] < fill_target[ray]) begin
          tu_push_valid = 1;
          tu_push_ray = 9'(ray);
          tu_push_entry = new_entry();
          break;
        end
      end
    end else if (workload_phase == 1) begin
      for (int i = 0; i < RAYS; i++) begin
        int ray;
        ray = (pop_pointer + i) % RAYS;
        if (model.depth[ray] > 0 && !model.waiting[ray] && queued_pushes[ray] == 0 && cycle - last_touch[ray] > 100) begin
          tu_pop_valid = 1;
          tu_pop_ray = 9'(ray);
          break;
        end
      end
      if (!tu_pop_valid && window_open) begin
        stalled_pop_cycles++;
      end
      if (push_queue.size() > 0) begin
        tu_push_valid = 1;
        tu_push_ray = 9'(push_queue[0]);
        tu_push_entry = new_entry();
      end
    end
  endtask

  // drive the traffic unit's inputs away from the clock edge
  always @(negedge clk) begin
    case (traffic)
      TRAFFIC_RANDOM: random_traffic();
      TRAFFIC_WORKLOAD: workload_traffic();
      default: ;
    endcase
  end

  task automatic stop_traffic();
    traffic = TRAFFIC_NONE;
    tu_pop_valid = 0;
    tu_push_valid = 0;
    @(negedge clk);
    tu_pop_valid = 0;
    tu_push_valid = 0;
  endtask

  // hooks called by the monitor
  function automatic void traffic_pushed(int ray);
    recent_pushes.push_back(ray);
    if (recent_pushes.size() > 8) begin
      void'(recent_pushes.pop_front());
    end
    if (traffic == TRAFFIC_WORKLOAD) begin
      fill_pointer = (ray + 1) % RAYS;
      if (push_queue.size() > 0 && push_queue[0] == ray) begin
        void'(push_queue.pop_front());
        queued_pushes[ray]--;
      end
    end
  endfunction

  function automatic void traffic_popped(int ray, pop_outcome_t outcome);
    if (traffic == TRAFFIC_WORKLOAD) begin
      pop_pointer = (ray + 1) % RAYS;
    end
  endfunction

  function automatic void traffic_delivered(int ray, int latency);
    if (traffic == TRAFFIC_WORKLOAD && workload_phase == 1) begin
      int depth;
      int low;
      int high;
      int count;
      depth = model.depth[ray];
      low = depth < 1 ? 1 - depth : 0;
      high = 4 - depth < 2 ? 4 - depth : 2;
      if (push_queue.size() > 6) begin
        count = low;
      end else if (push_queue.size() < 2) begin
        count = high;
      end else begin
        count = random_range(0, 9) < 6 ? 1 : random_range(0, 2);
        count = count < low ? low : count > high ? high : count;
      end
      for (int i = 0; i < count; i++) begin
        push_queue.push_back(ray);
        queued_pushes[ray]++;
      end
    end
  endfunction
