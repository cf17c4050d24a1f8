{
  "top": "wou",
  "files": [
    "rtl/wou_pkg.sv",
    "rtl/wou_sync.sv",
    "rtl/wou_reset_sync.sv",
    "rtl/wou_clock_gate.sv",
    "rtl/wou_sram_1rw_256x64.sv",
    "rtl/wou_sram_1r1w_128x64.sv",
    "rtl/wou_sram_1rw_64x28.sv",
    "rtl/wou_sram_1rw_64x21.sv",
    "rtl/wou_regs.sv",
    "rtl/wou_ingress.sv",
    "rtl/wou_context.sv",
    "rtl/wou_tlb.sv",
    "rtl/wou_miss.sv",
    "rtl/wou_buffer.sv",
    "rtl/wou_drain.sv",
    "rtl/wou_teardown.sv",
    "rtl/wou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
  "bench": {
    "top": "wou_tb",
    "files": [
      "model/wou_ref_model.sv",
      "tb/wou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=miss",
      "+test=invalidate",
      "+test=slots",
      "+test=credits",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wou_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wou_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
