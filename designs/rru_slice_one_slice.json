{
  "top": "rru_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/data_bank.sv",
    "rtl/common/tag_ram.sv",
    "rtl/slice/bank_map.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/sector_queue.sv",
    "rtl/slice/bank_control.sv",
    "rtl/slice/line_state.sv",
    "rtl/slice/stream_table.sv",
    "rtl/slice/release_pick.sv",
    "rtl/slice/return_buffer.sv",
    "rtl/slice/rru_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "longan_rru_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/flit_ingress.sv",
      "rtl/top/slot_decode.sv",
      "rtl/top/tag_alloc.sv",
      "rtl/top/sector_column.sv",
      "rtl/top/error_counters.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/longan_rru.sv",
      "tb/rru_reference_model.sv",
      "tb/longan_rru_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice6",
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=latency",
      "+test=errors",
      "+test=credits",
      "+test=control",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=prefetch",
      "+test=stale_copy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rru_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_slice/settings.tcl",
    "sdc": [
      "constraints/rru_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
