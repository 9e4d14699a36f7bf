module npf_node_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nc_req_valid,
  output logic         nc_req_ready,
  input  logic [47:0]  nc_req_addr,
  input  logic [10:0]  nc_req_tag,
  output logic         nc_rsp_valid,
  output logic [10:0]  nc_rsp_tag,
  output logic [511:0] nc_rsp_data
);

  import npf_tb_pkg::*;

  typedef struct {
    logic [10:0] tag;
    logic [47:0] address;
    longint due;
    bit held;
    int epoch;
  } request_t;

  // behaviour, set by the test
  int ready_percent = 100;
  bit ready_alternate = 0;
  int delay_min = 1;
  int delay_max = 20;
  bit idle_noise = 0;

  request_t outstanding [$];
  bit tag_busy [2048] = '{default: 0};
  logic [47:0] held_addresses [$] = '{default: 0};
  logic [10:0] inject_tags [$] = '{default: 0};
  logic [511:0] inject_data [$] = '{default: 0};
  int epoch = 0;

  longint requests_taken = 0;
  longint returns_given = 0;
  longint injected_returns = 0;
  longint max_outstanding = 0;

  // offer seen in the previous cycle and not taken
  bit offer_open = 0;
  logic [47:0] offer_address = '0;
  logic [10:0] offer_tag = '0;

  // return driven in the present cycle
  bit returning = 0;
  logic [10:0] returning_tag = '0;

  initial begin
    nc_req_ready = 0;
    nc_rsp_valid = 0;
    nc_rsp_tag = '0;
    nc_rsp_data = '0;
  end

  // directed control
  function automatic void hold(logic [47:0] address);
    held_addresses.push_back(address);
    foreach (outstanding[i]) begin
      if (outstanding[i].address == address) begin
        outstanding[i].held = 1;
      end
    end
  endfunction

  // a held address returns in cycle at_cycle, or as soon after as the return port is free
  function automatic void release_at(logic [47:0] address, longint at_cycle);
    foreach (held_addresses[i]) begin
      if (held_addresses[i] == address) begin
        held_addresses.delete(i);
        break;
      end
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].address == address && outstanding[i].held) begin
        outstanding[i].held = 0;
        outstanding[i].due = at_cycle;
      end
    end
  endfunction

  function automatic void release_all(longint at_cycle);
    held_addresses.delete();
    foreach (outstanding[i]) begin
      if (outstanding[i].held) begin
        outstanding[i].held = 0;
        outstanding[i].due = at_cycle + i;
      end
    end
  endfunction

  function automatic bit taken_address(logic [47:0] address);
    foreach (outstanding[i]) begin
      if (outstanding[i].address == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void inject(logic [10:0] tag, logic [511:0] data);
    inject_tags.push_back(tag);
    inject_data.push_back(data);
  endfunction

  function automatic bit is_held(logic [47:0] address);
    foreach (held_addresses[i]) begin
      if (held_addresses[i] == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // requests: checks and takes at the edge that ends the cycle
  always @(posedge clk) begin
    if (nc_req_valid && rst_n) begin
      if (offer_open && (nc_req_addr !== offer_address || nc_req_tag !== offer_tag)) begin
        fail($sformatf("offered request changed before it was taken: %h tag %h became %h tag %h",
                       offer_address, offer_tag, nc_req_addr, nc_req_tag));
      end
      if (tag_busy[nc_req_tag]) begin
        fail($sformatf("tag %h offered while its earlier request has not been returned", nc_req_tag));
      end
      if ($isunknown({nc_req_addr, nc_req_tag})) begin
        fail("request offered with unknown address or tag");
      end
    end else if (offer_open && rst_n) begin
      fail($sformatf("offered request %h tag %h withdrawn before it was taken", offer_address, offer_tag));
    end

    if (nc_req_valid && nc_req_ready && rst_n) begin
      request_t request;
      request.tag = nc_req_tag;
      request.address = nc_req_addr;
      request.due = cycle + random_range(delay_min < 1 ? 1 : delay_min, delay_max < 1 ? 1 : delay_max);
      request.held = is_held(nc_req_addr);
      request.epoch = epoch;
      outstanding.push_back(request);
      tag_busy[nc_req_tag] = 1;
      requests_taken++;
      if (outstanding.size() > max_outstanding) begin
        max_outstanding = outstanding.size();
      end
      offer_open = 0;
    end else begin
      offer_open = nc_req_valid && rst_n;
      offer_address = nc_req_addr;
      offer_tag = nc_req_tag;
    end

    if (returning) begin
      tag_busy[returning_tag] = 0;
    end
  end

  // ready and return for the cycle that has just begun, driven away from the clock edge
  always @(negedge clk) begin
    int pick;
    longint earliest;
    if (ready_alternate) begin
      nc_req_ready <= cycle[0];
    end else begin
      nc_req_ready <= chance(ready_percent);
    end

    pick = -1;
    earliest = 0;
    foreach (outstanding[i]) begin
      if (!outstanding[i].held && outstanding[i].due <= cycle && (pick < 0 || outstanding[i].due < earliest)) begin
        pick = i;
        earliest = outstanding[i].due;
      end
    end

    returning = 0;
    if (pick >= 0 && rst_n) begin
      if (outstanding[pick].epoch != epoch) begin
        fail($sformatf("request with tag %h from before a reset returned after it", outstanding[pick].tag));
      end
      returning = 1;
      returning_tag = outstanding[pick].tag;
      nc_rsp_valid <= 1;
      nc_rsp_tag <= outstanding[pick].tag;
      nc_rsp_data <= line_of(outstanding[pick].address);
      outstanding.delete(pick);
      returns_given++;
    end else if (inject_tags.size() > 0) begin
      nc_rsp_valid <= 1;
      nc_rsp_tag <= inject_tags.pop_front();
      nc_rsp_data <= inject_data.pop_front();
      injected_returns++;
    end else begin
      nc_rsp_valid <= 0;
      if (idle_noise) begin
        nc_rsp_tag <= 11'(random64());
        nc_rsp_data <= {8{random64()}};
      end else begin
        nc_rsp_tag <= '0;
        nc_rsp_data <= '0;
      end
    end
  end

  // a reset of the block alone: the requests it holds are dropped and never returned
  always @(negedge rst_n) begin
    outstanding.delete();
    held_addresses.delete();
    for (int t = 0; t < 2048; t++) begin
      tag_busy[t] = 0;
    end
    offer_open = 0;
    epoch++;
  end

endmodule
