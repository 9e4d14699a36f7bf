package npf_model_pkg;

  localparam int RAYS = 384;
  localparam int DEPTH = 8;

  // cycles that the block may take to show an error or a dropped return in its registers
  localparam longint REGISTER_LAG = 16;

  localparam logic [7:0] ADDR_SLICE_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_SCAN_DISTANCE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_DROPPED_RETURNS = 8'h10;

  typedef enum int {
    POP_TAKEN,
    POP_EARLY,
    POP_EMPTY
  } pop_outcome_t;

  typedef enum int {
    PUSH_TAKEN,
    PUSH_FULL
  } push_outcome_t;

  // a clearing write, performed at some cycle in [first, last]; an optional one may not have been performed
  typedef struct {
    longint first;
    longint last;
    logic [2:0] bits;
    bit optional;
  } clear_t;

  class npf_model;

    // stacks
    logic [63:0] stack [RAYS][DEPTH];
    int depth [RAYS];

    // pops waiting for their line
    bit waiting [RAYS];
    logic [63:0] waiting_entry [RAYS];
    longint waiting_cycle [RAYS];
    int waiting_count = 0;

    // statistics
    longint pops_taken = 0;
    longint pops_dropped = 0;
    longint pushes_taken = 0;
    longint pushes_dropped = 0;
    longint lines_delivered = 0;
    longint errors_seen [3] = '{default: 0};

    // configuration registers: present value, and an alternative left by a cut transfer
    logic [31:0] config_value [3];
    logic [31:0] config_other [3];
    bit config_other_valid [3];
    logic [31:0] config_before_reset [3];

    // STATUS and DROPPED_RETURNS as events with their cycles
    longint status_errors [3][$];
    clear_t status_clears [$];
    longint drops [$];
    clear_t drop_clears [$];

    longint reset_cycle = 0;

    function new();
      reset(0);
    endfunction

    function void reset(longint at_cycle);
      for (int r = 0; r < RAYS; r++) begin
        depth[r] = 0;
        waiting[r] = 0;
      end
      waiting_count = 0;
      for (int i = 0; i < 3; i++) begin
        config_before_reset[i] = config_value[i];
        status_errors[i].delete();
        config_other_valid[i] = 0;
      end
      config_value[0] = 32'h3F;
      config_value[1] = 32'h4;
      config_value[2] = 32'h4;
      status_clears.delete();
      drops.delete();
      drop_clears.delete();
      reset_cycle = at_cycle;
    endfunction

    function bit resident(int ray);
      return depth[ray] > 0 || waiting[ray];
    endfunction

    function int resident_count();
      int count;
      count = 0;
      for (int r = 0; r < RAYS; r++) begin
        if (resident(r)) begin
          count++;
        end
      end
      return count;
    endfunction

    function logic [63:0] top(int ray);
      return stack[ray][depth[ray] - 1];
    endfunction

    // pop taken in cycle c; the early-pop rule goes first, and a line of cycle c comes after the pop
    function pop_outcome_t pop(longint c, int ray, output logic [63:0] entry);
      entry = '0;
      if (waiting[ray]) begin
        pops_dropped++;
        status_errors[2].push_back(c);
        errors_seen[2]++;
        return POP_EARLY;
      end
      if (depth[ray] == 0) begin
        pops_dropped++;
        status_errors[1].push_back(c);
        errors_seen[1]++;
        return POP_EMPTY;
      end
      depth[ray]--;
      entry = stack[ray][depth[ray]];
      waiting[ray] = 1;
      waiting_entry[ray] = entry;
      waiting_cycle[ray] = c;
      waiting_count++;
      pops_taken++;
      return POP_TAKEN;
    endfunction

    // push taken in cycle c, after the pop of that cycle
    function push_outcome_t push(longint c, int ray, logic [63:0] entry);
      if (depth[ray] == DEPTH) begin
        pushes_dropped++;
        status_errors[0].push_back(c);
        errors_seen[0]++;
        return PUSH_FULL;
      end
      stack[ray][depth[ray]] = entry;
      depth[ray]++;
      pushes_taken++;
      return PUSH_TAKEN;
    endfunction

    // line delivered in cycle c; returns an empty string when it is the expected one
    function string line(longint c, int ray, logic [63:0] entry, logic [511:0] data, output longint pop_cycle);
      pop_cycle = -1;
      if (ray >= RAYS) begin
        return $sformatf("line for ray %0d, which does not exist", ray);
      end
      if (!waiting[ray]) begin
        return $sformatf("line for ray %0d (entry %h) with no pop waiting", ray, entry);
      end
      pop_cycle = waiting_cycle[ray];
      waiting[ray] = 0;
      waiting_count--;
      lines_delivered++;
      if (entry !== waiting_entry[ray]) begin
        return $sformatf("line for ray %0d popped in cycle %0d has entry %h, expected %h",
                         ray, pop_cycle, entry, waiting_entry[ray]);
      end
      if (data !== npf_tb_pkg::line_of(entry[63:16])) begin
        return $sformatf("line for ray %0d entry %h popped in cycle %0d has the wrong data",
                         ray, entry, pop_cycle);
      end
      return "";
    endfunction

    // age of the oldest pop that waits for its line
    function longint oldest_wait(longint c, output int ray);
      longint oldest;
      oldest = 0;
      ray = -1;
      if (waiting_count == 0) begin
        return 0;
      end
      for (int r = 0; r < RAYS; r++) begin
        if (waiting[r] && c - waiting_cycle[r] > oldest) begin
          oldest = c - waiting_cycle[r];
          ray = r;
        end
      end
      return oldest;
    endfunction

    // register values
    function logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
      case (address)
        ADDR_SLICE_ENABLE: begin
          return data & 32'h3F;
        end
        ADDR_CREDIT_LIMIT: begin
          return data < 1 ? 1 : data > 4 ? 4 : data;
        end
        ADDR_SCAN_DISTANCE: begin
          return data < 1 ? 1 : data > 8 ? 8 : data;
        end
        default: begin
          return 0;
        end
      endcase
    endfunction

    function int config_index(logic [7:0] address);
      case (address)
        ADDR_SLICE_ENABLE: return 0;
        ADDR_CREDIT_LIMIT: return 1;
        ADDR_SCAN_DISTANCE: return 2;
        default: return -1;
      endcase
    endfunction

    // a completed write, performed at some cycle in [first, last]; optional when it may not have been performed
    function void write(logic [7:0] address, logic [31:0] data, longint first, longint last, bit optional);
      int index;
      clear_t clear;
      index = config_index(address);
      if (index >= 0) begin
        if (optional) begin
          config_other[index] = stored_value(address, data);
          config_other_valid[index] = 1;
        end else begin
          config_value[index] = stored_value(address, data);
          config_other_valid[index] = 0;
        end
      end
      clear.first = first;
      clear.last = last;
      clear.optional = optional;
      if (address == ADDR_STATUS && data[2:0] != 0) begin
        clear.bits = data[2:0];
        status_clears.push_back(clear);
      end
      if (address == ADDR_DROPPED_RETURNS) begin
        clear.bits = 0;
        drop_clears.push_back(clear);
      end
    endfunction

    // a return that the block must drop and count, taken in cycle c
    function void dropped_return(longint c);
      drops.push_back(c);
    endfunction

    function bit status_bit_may_be(int b, bit value, longint first, longint last);
      longint mandatory_first;
      longint any_last;
      mandatory_first = -1000000;
      any_last = -1000000;
      foreach (status_clears[i]) begin
        if (status_clears[i].bits[b]) begin
          if (!status_clears[i].optional && status_clears[i].first > mandatory_first) begin
            mandatory_first = status_clears[i].first;
          end
          if (status_clears[i].last > any_last) begin
            any_last = status_clears[i].last;
          end
        end
      end
      if (value) begin
        foreach (status_errors[b][i]) begin
          if (status_errors[b][i] <= last && status_errors[b][i] + REGISTER_LAG >= mandatory_first) begin
            return 1;
          end
        end
        return 0;
      end
      foreach (status_errors[b][i]) begin
        if (!(status_errors[b][i] + REGISTER_LAG > first || status_errors[b][i] < any_last)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void dropped_range(longint first, longint last, output longint low, output longint high);
      longint mandatory_first;
      longint any_last;
      mandatory_first = -1000000;
      any_last = -1000000;
      foreach (drop_clears[i]) begin
        if (!drop_clears[i].optional && drop_clears[i].first > mandatory_first) begin
          mandatory_first = drop_clears[i].first;
        end
        if (drop_clears[i].last > any_last) begin
          any_last = drop_clears[i].last;
        end
      end
      low = 0;
      high = 0;
      foreach (drops[i]) begin
        if (drops[i] + REGISTER_LAG <= first && drops[i] >= any_last) begin
          low++;
        end
        if (drops[i] <= last && drops[i] + REGISTER_LAG >= mandatory_first) begin
          high++;
        end
      end
      if (low > 16'hFFFF) begin
        low = 16'hFFFF;
      end
      if (high > 16'hFFFF) begin
        high = 16'hFFFF;
      end
    endfunction

    // read of a value sampled at some cycle in [first, last]; returns an empty string when allowed
    function string read(logic [7:0] address, logic [31:0] value, longint first, longint last, bit before_reset_allowed);
      int index;
      index = config_index(address);
      if (index >= 0) begin
        if (value === config_value[index]) begin
          config_other_valid[index] = 0;
          return "";
        end
        if (config_other_valid[index] && value === config_other[index]) begin
          config_value[index] = value;
          config_other_valid[index] = 0;
          return "";
        end
        if (before_reset_allowed && value === config_before_reset[index]) begin
          return "";
        end
        return $sformatf("register %02h reads %h, expected %h%s", address, value, config_value[index],
                         config_other_valid[index] ? $sformatf(" or %h", config_other[index]) : "");
      end
      if (address == ADDR_STATUS) begin
        if (value[31:3] !== 0) begin
          return $sformatf("STATUS reads %h with unused bits set", value);
        end
        if (before_reset_allowed) begin
          return "";
        end
        for (int b = 0; b < 3; b++) begin
          if (!status_bit_may_be(b, value[b], first, last)) begin
            return $sformatf("STATUS bit %0d reads %0d (read in cycles %0d to %0d)", b, value[b], first, last);
          end
        end
        return "";
      end
      if (address == ADDR_DROPPED_RETURNS) begin
        longint low;
        longint high;
        if (value[31:16] !== 0) begin
          return $sformatf("DROPPED_RETURNS reads %h with unused bits set", value);
        end
        if (before_reset_allowed) begin
          return "";
        end
        dropped_range(first, last, low, high);
        if (longint'(value[15:0]) < low || longint'(value[15:0]) > high) begin
          return $sformatf("DROPPED_RETURNS reads %0d, expected %0d to %0d (read in cycles %0d to %0d)",
                           value[15:0], low, high, first, last);
        end
        return "";
      end
      if (value !== 0) begin
        return $sformatf("unused address %02h reads %h", address, value);
      end
      return "";
    endfunction

  endclass

endpackage
