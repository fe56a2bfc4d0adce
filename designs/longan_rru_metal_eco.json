{
  "top": "longan_rru",
  "files": [
    "build/metal_eco/tree/rtl/common/clock_gate.sv",
    "build/metal_eco/tree/rtl/common/data_bank.sv",
    "build/metal_eco/tree/rtl/common/tag_ram.sv",
    "build/metal_eco/tree/rtl/slice/bank_map.sv",
    "build/metal_eco/tree/rtl/slice/slice_ingress.sv",
    "build/metal_eco/tree/rtl/slice/sector_queue.sv",
    "build/metal_eco/tree/rtl/slice/bank_control.sv",
    "build/metal_eco/tree/rtl/slice/line_state.sv",
    "build/metal_eco/tree/rtl/slice/stream_table.sv",
    "build/metal_eco/tree/rtl/slice/release_pick.sv",
    "build/metal_eco/tree/rtl/slice/return_buffer.sv",
    "build/metal_eco/tree/rtl/slice/rru_slice.sv",
    "build/metal_eco/tree/rtl/common/reset_sync.sv",
    "build/metal_eco/tree/rtl/common/sync_2ff.sv",
    "build/metal_eco/tree/rtl/top/flit_ingress.sv",
    "build/metal_eco/tree/rtl/top/slot_decode.sv",
    "build/metal_eco/tree/rtl/top/tag_alloc.sv",
    "build/metal_eco/tree/rtl/top/sector_column.sv",
    "build/metal_eco/tree/rtl/top/error_counters.sv",
    "build/metal_eco/tree/rtl/top/ahb_regs.sv",
    "build/metal_eco/tree/rtl/top/longan_rru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "longan_rru_tb",
    "files": [
      "build/metal_eco/tree/tb/rru_reference_model.sv",
      "build/metal_eco/tree/tb/longan_rru_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=latency",
      "+test=stride",
      "+test=errors",
      "+test=credits",
      "+test=control",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=prefetch",
      "+test=ahb_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal_eco/tree/tb/rru_reference_model.sv",
  "macros": [
    "rru_slice",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/longan_rru.mk",
    "sdc": [
      "constraints/longan_rru.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stride_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
