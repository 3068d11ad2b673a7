{
  "top": "bonobo_idx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/cdc_handshake.v",
    "rtl/block_dot.v",
    "rtl/fp32_add.v",
    "rtl/fp32_mul.v",
    "rtl/score_lane.v",
    "rtl/head_sum.v",
    "rtl/stream_in.v",
    "rtl/sram_input_select.v",
    "rtl/sram_read_select.v",
    "rtl/sram_256x128.v",
    "rtl/regfile_input_select.v",
    "rtl/regfile_read_select.v",
    "rtl/regfile_64x64.v",
    "rtl/score_buffer.v",
    "rtl/radix_select.v",
    "rtl/compactor.v",
    "rtl/seq_ctrl.v",
    "rtl/apb_regs.v",
    "rtl/mbist_ctrl.v",
    "rtl/tap_ctrl.v",
    "rtl/bonobo_idx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bonobo_idx_tb",
    "files": ["tb/bonobo_idx_tb.sv", "tests/models/fakeram_256x128.v", "tests/models/fakeregfile_64x64.v"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=bist_fault +stuck_macro=5 +stuck_addr=77 +stuck_bit=93 +stuck_value=1 +stuck_mask_macro=9 +stuck_mask_bit=31",
      "+test=bist_fault_every +stuck_every"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bonobo_idx_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_select_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
