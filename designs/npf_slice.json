{
  "top": "npf_slice",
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
    "rtl/slice/npf_slice_stack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "tb/npf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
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
      "rtl/top/npf_round_robin.sv",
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
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bank_refill"
    ]
  },
  "flow": {
    "config": "flow/npf_slice/config.mk",
    "sdc": [
      "constraints/npf_slice_func.sdc"
    ]
  }
}
