{
  "top": "npf",
  "files": [
    "rtl/common/npf_clock_gate.sv",
    "rtl/common/npf_line_ram.sv",
    "rtl/common/npf_reset_sync.sv",
    "rtl/common/npf_stack_ram.sv",
    "rtl/common/npf_sync.sv",
    "rtl/slice/npf_slice_pkg.sv",
    "rtl/slice/npf_slice.sv",
    "rtl/slice/npf_slice_deliver.sv",
    "rtl/slice/npf_slice_issue.sv",
    "rtl/slice/npf_slice_lane.sv",
    "rtl/slice/npf_slice_lines.sv",
    "rtl/slice/npf_slice_lookup.sv",
    "rtl/slice/npf_slice_pending.sv",
    "rtl/slice/npf_slice_rays.sv",
    "rtl/slice/npf_slice_slots.sv",
    "rtl/slice/npf_slice_stack.sv",
    "rtl/top/npf.sv",
    "rtl/top/npf_config.sv",
    "rtl/top/npf_delivery.sv",
    "rtl/top/npf_dispatch.sv",
    "rtl/top/npf_east_ingress.sv",
    "rtl/top/npf_reg_access.sv",
    "rtl/top/npf_reg_front.sv",
    "rtl/top/npf_request_arbiter.sv",
    "rtl/top/npf_request_buffer.sv",
    "rtl/top/npf_request_fifo.sv",
    "rtl/top/npf_request_queue.sv",
    "rtl/top/npf_reset_control.sv",
    "rtl/top/npf_return_path.sv",
    "rtl/top/npf_round_robin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/interface.rst",
  "model": "tb/npf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "npf_slice"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "npf_tb",
    "files": [
      "tb/npf_tb_pkg.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/npf_model.sv",
      "tb/npf_node_cache.sv",
      "tb/npf_reg_driver.sv",
      "tb/npf_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_slice",
      "+test=rst",
      "+test=reg_rst",
      "+test=resets_min",
      "+test=regs",
      "+test=backpressure",
      "+test=errors",
      "+test=cases",
      "+test=test_mode",
      "+test=latency"
    ]
  },
  "flow": {
    "config": "flow/npf/config.mk",
    "sdc": [
      "constraints/npf_func.sdc"
    ]
  }
}
