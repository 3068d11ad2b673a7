{
  "top": "bonobo_idx",
  "files": [
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sync_cell.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/cdc_handshake.v",
    "build/eco1/src/rtl/block_dot.v",
    "build/eco1/src/rtl/fp32_add.v",
    "build/eco1/src/rtl/fp32_mul.v",
    "build/eco1/src/rtl/score_lane.v",
    "build/eco1/src/rtl/head_sum.v",
    "build/eco1/src/rtl/stream_in.v",
    "build/eco1/src/rtl/sram_256x128.v",
    "build/eco1/src/rtl/regfile_64x64.v",
    "build/eco1/src/rtl/score_buffer.v",
    "build/eco1/src/rtl/radix_select.v",
    "build/eco1/src/rtl/compactor.v",
    "build/eco1/src/rtl/seq_ctrl.v",
    "build/eco1/src/rtl/apb_regs.v",
    "build/eco1/src/rtl/mbist_ctrl.v",
    "build/eco1/src/rtl/tap_ctrl.v",
    "build/eco1/src/rtl/bonobo_idx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bonobo_idx_tb",
    "files": [
      "build/eco1/src/tb/bonobo_idx_tb.sv",
      "tests/models/fakeram_256x128.v",
      "tests/models/fakeregfile_64x64.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=scores",
      "+test=edges",
      "+test=backpressure",
      "+test=framing",
      "+test=resets",
      "+test=config",
      "+test=window",
      "+test=numerics",
      "+test=bist",
      "+test=bist_fault_ram +stuck_macro=5 +stuck_addr=77 +stuck_bit=93 +stuck_value=1",
      "+test=bist_fault_every +stuck_every"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bonobo_idx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_select_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
