module npf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,

  output logic         nc_req_valid,
  input  logic         nc_req_ready,
  output logic [47:0]  nc_req_addr,
  output logic [10:0]  nc_req_tag,

  input  logic         nc_rsp_valid,
  input  logic [10:0]  nc_rsp_tag,
  input  logic [511:0] nc_rsp_data,

  input  logic         tu_push_valid,
  output logic         tu_push_ready,
  input  logic [8:0]   tu_push_ray,
  input  logic [63:0]  tu_push_entry,

  input  logic         tu_pop_valid,
  output logic         tu_pop_ready,
  input  logic [8:0]   tu_pop_ray,

  output logic         tu_line_valid,
  output logic [8:0]   tu_line_ray,
  output logic [63:0]  tu_line_entry,
  output logic [511:0] tu_line_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  logic              rst_sync_n;
  logic              rst_west_n;
  logic [5:0]        rst_queue_n;
  logic              rst_middle_n;
  logic              rst_east_n;
  logic              rst_register_n;
  logic              run_west;
  logic              run_ahead_east;
  logic              run_register;
  logic              reg_rst_sync_n;

  logic              request_toggle;
  logic              acknowledge_toggle;
  logic              hold_write;
  logic [7:0]        hold_addr;
  logic [31:0]       hold_wdata;
  logic              access;
  logic [31:0]       read_value;
  logic [31:0]       read_data;

  logic [5:0]        cfg_enable;
  logic [2:0]        cfg_credit_limit;
  logic [3:0]        cfg_scan_distance;

  logic [5:0]        rsp_wake;
  logic [5:0]        rsp_valid;
  logic [2:0][7:0]   rsp_tag;
  logic [2:0][511:0] rsp_data;
  logic              top_dropped;

  logic [5:0]        req_valid;
  logic [5:0]        req_demand;
  logic [5:0][47:0]  req_addr;
  logic [5:0][7:0]   req_tag;
  logic [5:0]        demand_credit;
  logic [5:0]        prefetch_credit;
  logic [5:0]        demand_valid;
  logic [5:0][55:0]  demand_head;
  logic [5:0]        prefetch_valid;
  logic [5:0][55:0]  prefetch_head;
  logic [5:0]        grant_demand;
  logic [5:0]        grant_prefetch;
  logic              grant_valid;
  logic [58:0]       grant_request;
  logic              room;

  logic              push_valid;
  logic [5:0]        push_select;
  logic [5:0]        push_ray;
  logic [63:0]       push_entry;
  logic              pop_valid;
  logic [5:0]        pop_select;
  logic [5:0]        pop_ray;
  logic [5:0]        replay_select;
  logic [5:0]        east_wake;
  logic [5:0]        replay_request;
  logic [5:0]        pend_credit;

  logic [5:0]        wake;
  logic [5:0]        slice_push_valid;
  logic [5:0]        slice_push_ray;
  logic [63:0]       slice_push_entry;
  logic [5:0]        slice_pop_valid;
  logic [5:0]        slice_pop_ray;
  logic [5:0]        slice_replay_valid;

  logic [5:0]        line_valid;
  logic [5:0][5:0]   line_ray;
  logic [5:0][63:0]  line_entry;
  logic [5:0][511:0] line_data;

  logic [5:0]        err_push_full;
  logic [5:0]        err_pop_empty;
  logic [5:0]        err_pop_early;
  logic [5:0]        rsp_dropped;

  // resets
  npf_reset_control u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rst_sync_n     (rst_sync_n),
    .rst_west_n     (rst_west_n),
    .rst_queue_n    (rst_queue_n),
    .rst_middle_n   (rst_middle_n),
    .rst_east_n     (rst_east_n),
    .rst_register_n (rst_register_n),
    .run_west       (run_west),
    .run_ahead_east (run_ahead_east),
    .run_register   (run_register)
  );

  npf_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // register port
  npf_reg_front u_reg_front (
    .reg_clk            (reg_clk),
    .reg_rst_sync_n     (reg_rst_sync_n),
    .scan_en            (scan_en),
    .core_rst_sync_n    (rst_sync_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  npf_reg_access u_reg_access (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .rst_register_n     (rst_register_n),
    .scan_en            (scan_en),
    .run                (run_register),
    .reg_rst_sync_n     (reg_rst_sync_n),
    .request_toggle     (request_toggle),
    .access             (access),
    .read_value         (read_value),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  npf_config u_config (
    .clk           (clk),
    .rst_sync_n    (rst_register_n),
    .scan_en       (scan_en),
    .access        (access),
    .write         (hold_write),
    .address       (hold_addr),
    .write_data    (hold_wdata),
    .read_value    (read_value),
    .err_push_full (err_push_full),
    .err_pop_empty (err_pop_empty),
    .err_pop_early (err_pop_early),
    .slice_dropped (rsp_dropped),
    .top_dropped   (top_dropped),
    .slice_enable  (cfg_enable),
    .credit_limit  (cfg_credit_limit),
    .scan_distance (cfg_scan_distance)
  );

  // west edge: returns
  npf_return_path u_return_path (
    .clk          (clk),
    .rst_west_n   (rst_west_n),
    .rst_middle_n (rst_middle_n),
    .rst_east_n   (rst_east_n),
    .scan_en      (scan_en),
    .run          (run_west),
    .nc_rsp_valid (nc_rsp_valid),
    .nc_rsp_tag   (nc_rsp_tag),
    .nc_rsp_data  (nc_rsp_data),
    .rsp_wake     (rsp_wake),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .rsp_dropped  (top_dropped)
  );

  // west edge: requests
  for (genvar s = 0; s < 6; s++) begin : g_request
    npf_request_queue u_request_queue (
      .clk             (clk),
      .rst_sync_n      (rst_queue_n[s]),
      .scan_en         (scan_en),
      .req_valid       (req_valid[s]),
      .req_demand      (req_demand[s]),
      .req_addr        (req_addr[s]),
      .req_tag         (req_tag[s]),
      .grant_demand    (grant_demand[s]),
      .grant_prefetch  (grant_prefetch[s]),
      .demand_valid    (demand_valid[s]),
      .demand_head     (demand_head[s]),
      .prefetch_valid  (prefetch_valid[s]),
      .prefetch_head   (prefetch_head[s]),
      .demand_credit   (demand_credit[s]),
      .prefetch_credit (prefetch_credit[s])
    );
  end

  npf_request_arbiter u_request_arbiter (
    .clk            (clk),
    .rst_sync_n     (rst_west_n),
    .run            (run_west),
    .room           (room),
    .demand_valid   (demand_valid),
    .demand_head    (demand_head),
    .prefetch_valid (prefetch_valid),
    .prefetch_head  (prefetch_head),
    .grant_demand   (grant_demand),
    .grant_prefetch (grant_prefetch),
    .grant_valid    (grant_valid),
    .grant_request  (grant_request)
  );

  npf_request_buffer u_request_buffer (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .rst_west_n    (rst_west_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_request (grant_request),
    .room          (room),
    .nc_req_ready  (nc_req_ready),
    .nc_req_valid  (nc_req_valid),
    .nc_req_addr   (nc_req_addr),
    .nc_req_tag    (nc_req_tag)
  );

  // east edge: pushes, pops and replay tokens
  npf_east_ingress u_east_ingress (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_east_n     (rst_east_n),
    .scan_en        (scan_en),
    .run_ahead      (run_ahead_east),
    .tu_push_valid  (tu_push_valid),
    .tu_push_ready  (tu_push_ready),
    .tu_push_ray    (tu_push_ray),
    .tu_push_entry  (tu_push_entry),
    .tu_pop_valid   (tu_pop_valid),
    .tu_pop_ready   (tu_pop_ready),
    .tu_pop_ray     (tu_pop_ray),
    .push_valid     (push_valid),
    .push_select    (push_select),
    .push_ray       (push_ray),
    .push_entry     (push_entry),
    .pop_valid      (pop_valid),
    .pop_select     (pop_select),
    .pop_ray        (pop_ray),
    .replay_select  (replay_select),
    .east_wake      (east_wake),
    .replay_request (replay_request),
    .pend_credit    (pend_credit)
  );

  npf_dispatch u_dispatch (
    .clk                (clk),
    .rst_sync_n         (rst_middle_n),
    .scan_en            (scan_en),
    .push_valid         (push_valid),
    .push_select        (push_select),
    .push_ray           (push_ray),
    .push_entry         (push_entry),
    .pop_valid          (pop_valid),
    .pop_select         (pop_select),
    .pop_ray            (pop_ray),
    .replay_select      (replay_select),
    .east_wake          (east_wake),
    .rsp_wake           (rsp_wake),
    .wake               (wake),
    .slice_push_valid   (slice_push_valid),
    .slice_push_ray     (slice_push_ray),
    .slice_push_entry   (slice_push_entry),
    .slice_pop_valid    (slice_pop_valid),
    .slice_pop_ray      (slice_pop_ray),
    .slice_replay_valid (slice_replay_valid)
  );

  // east edge: line delivery
  npf_delivery u_delivery (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .rst_middle_n  (rst_middle_n),
    .scan_en       (scan_en),
    .line_expected (pop_valid || (replay_select != 6'd0)),
    .line_valid    (line_valid),
    .line_ray      (line_ray),
    .line_entry    (line_entry),
    .line_data     (line_data),
    .tu_line_valid (tu_line_valid),
    .tu_line_ray   (tu_line_ray),
    .tu_line_entry (tu_line_entry),
    .tu_line_data  (tu_line_data)
  );

  // slices
  npf_slice u_slice_0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_scan_distance (cfg_scan_distance),
    .wake              (wake[0]),
    .push_valid        (slice_push_valid[0]),
    .push_ray          (slice_push_ray),
    .push_entry        (slice_push_entry),
    .pop_valid         (slice_pop_valid[0]),
    .pop_ray           (slice_pop_ray),
    .replay_valid      (slice_replay_valid[0]),
    .replay_request    (replay_request[0]),
    .pend_credit       (pend_credit[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_data          (rsp_data[0]),
    .req_valid         (req_valid[0]),
    .req_demand        (req_demand[0]),
    .req_addr          (req_addr[0]),
    .req_tag           (req_tag[0]),
    .demand_credit     (demand_credit[0]),
    .prefetch_credit   (prefetch_credit[0]),
    .line_valid        (line_valid[0]),
    .line_ray          (line_ray[0]),
    .line_entry        (line_entry[0]),
    .line_data         (line_data[0]),
    .err_push_full     (err_push_full[0]),
    .err_pop_empty     (err_pop_empty[0]),
    .err_pop_early     (err_pop_early[0]),
    .rsp_dropped       (rsp_dropped[0]),
    .resident          ()
  );

  npf_slice u_slice_1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_scan_distance (cfg_scan_distance),
    .wake              (wake[1]),
    .push_valid        (slice_push_valid[1]),
    .push_ray          (slice_push_ray),
    .push_entry        (slice_push_entry),
    .pop_valid         (slice_pop_valid[1]),
    .pop_ray           (slice_pop_ray),
    .replay_valid      (slice_replay_valid[1]),
    .replay_request    (replay_request[1]),
    .pend_credit       (pend_credit[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_data          (rsp_data[0]),
    .req_valid         (req_valid[1]),
    .req_demand        (req_demand[1]),
    .req_addr          (req_addr[1]),
    .req_tag           (req_tag[1]),
    .demand_credit     (demand_credit[1]),
    .prefetch_credit   (prefetch_credit[1]),
    .line_valid        (line_valid[1]),
    .line_ray          (line_ray[1]),
    .line_entry        (line_entry[1]),
    .line_data         (line_data[1]),
    .err_push_full     (err_push_full[1]),
    .err_pop_empty     (err_pop_empty[1]),
    .err_pop_early     (err_pop_early[1]),
    .rsp_dropped       (rsp_dropped[1]),
    .resident          ()
  );

  npf_slice u_slice_2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_scan_distance (cfg_scan_distance),
    .wake              (wake[2]),
    .push_valid        (slice_push_valid[2]),
    .push_ray          (slice_push_ray),
    .push_entry        (slice_push_entry),
    .pop_valid         (slice_pop_valid[2]),
    .pop_ray           (slice_pop_ray),
    .replay_valid      (slice_replay_valid[2]),
    .replay_request    (replay_request[2]),
    .pend_credit       (pend_credit[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_data          (rsp_data[1]),
    .req_valid         (req_valid[2]),
    .req_demand        (req_demand[2]),
    .req_addr          (req_addr[2]),
    .req_tag           (req_tag[2]),
    .demand_credit     (demand_credit[2]),
    .prefetch_credit   (prefetch_credit[2]),
    .line_valid        (line_valid[2]),
    .line_ray          (line_ray[2]),
    .line_entry        (line_entry[2]),
    .line_data         (line_data[2]),
    .err_push_full     (err_push_full[2]),
    .err_pop_empty     (err_pop_empty[2]),
    .err_pop_early     (err_pop_early[2]),
    .rsp_dropped       (rsp_dropped[2]),
    .resident          ()
  );

  npf_slice u_slice_3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_scan_distance (cfg_scan_distance),
    .wake              (wake[3]),
    .push_valid        (slice_push_valid[3]),
    .push_ray          (slice_push_ray),
    .push_entry        (slice_push_entry),
    .pop_valid         (slice_pop_valid[3]),
    .pop_ray           (slice_pop_ray),
    .replay_valid      (slice_replay_valid[3]),
    .replay_request    (replay_request[3]),
    .pend_credit       (pend_credit[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_data          (rsp_data[1]),
    .req_valid         (req_valid[3]),
    .req_demand        (req_demand[3]),
    .req_addr          (req_addr[3]),
    .req_tag           (req_tag[3]),
    .demand_credit     (demand_credit[3]),
    .prefetch_credit   (prefetch_credit[3]),
    .line_valid        (line_valid[3]),
    .line_ray          (line_ray[3]),
    .line_entry        (line_entry[3]),
    .line_data         (line_data[3]),
    .err_push_full     (err_push_full[3]),
    .err_pop_empty     (err_pop_empty[3]),
    .err_pop_early     (err_pop_early[3]),
    .rsp_dropped       (rsp_dropped[3]),
    .resident          ()
  );

  npf_slice u_slice_4 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_scan_distance (cfg_scan_distance),
    .wake              (wake[4]),
    .push_valid        (slice_push_valid[4]),
    .push_ray          (slice_push_ray),
    .push_entry        (slice_push_entry),
    .pop_valid         (slice_pop_valid[4]),
    .pop_ray           (slice_pop_ray),
    .replay_valid      (slice_replay_valid[4]),
    .replay_request    (replay_request[4]),
    .pend_credit       (pend_credit[4]),
    .rsp_valid         (rsp_valid[4]),
    .rsp_tag           (rsp_tag[2]),
    .rsp_data          (rsp_data[2]),
    .req_valid         (req_valid[4]),
    .req_demand        (req_demand[4]),
    .req_addr          (req_addr[4]),
    .req_tag           (req_tag[4]),
    .demand_credit     (demand_credit[4]),
    .prefetch_credit   (prefetch_credit[4]),
    .line_valid        (line_valid[4]),
    .line_ray          (line_ray[4]),
    .line_entry        (line_entry[4]),
    .line_data         (line_data[4]),
    .err_push_full     (err_push_full[4]),
    .err_pop_empty     (err_pop_empty[4]),
    .err_pop_early     (err_pop_early[4]),
    .rsp_dropped       (rsp_dropped[4]),
    .resident          ()
  );

  npf_slice u_slice_5 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_scan_distance (cfg_scan_distance),
    .wake              (wake[5]),
    .push_valid        (slice_push_valid[5]),
    .push_ray          (slice_push_ray),
    .push_entry        (slice_push_entry),
    .pop_valid         (slice_pop_valid[5]),
    .pop_ray           (slice_pop_ray),
    .replay_valid      (slice_replay_valid[5]),
    .replay_request    (replay_request[5]),
    .pend_credit       (pend_credit[5]),
    .rsp_valid         (rsp_valid[5]),
    .rsp_tag           (rsp_tag[2]),
    .rsp_data          (rsp_data[2]),
    .req_valid         (req_valid[5]),
    .req_demand        (req_demand[5]),
    .req_addr          (req_addr[5]),
    .req_tag           (req_tag[5]),
    .demand_credit     (demand_credit[5]),
    .prefetch_credit   (prefetch_credit[5]),
    .line_valid        (line_valid[5]),
    .line_ray          (line_ray[5]),
    .line_entry        (line_entry[5]),
    .line_data         (line_data[5]),
    .err_push_full     (err_push_full[5]),
    .err_pop_empty     (err_pop_empty[5]),
    .err_pop_early     (err_pop_early[5]),
    .rsp_dropped       (rsp_dropped[5]),
    .resident          ()
  );

  // the top's own chains are stitched after the floorplan
  assign scan_out[55:48] = 8'd0;

  // The delivery stage's gates must open only for a line in the stage or for a pop or replay
  // token that the east ingress held four cycles before, so that idle and partial load do not
  // clock its 600 flip-flops.
  let line_coming = pop_valid || (replay_select != 6'd0);

  delivery_clock_stops : assert property (@(posedge clk) disable iff (!rst_middle_n)
    !u_delivery.merge_open || u_delivery.merge_valid || $past(line_coming, 4));

endmodule
