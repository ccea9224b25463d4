{
  "top": "amo_slice",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/amo_bank_waiters.sv",
    "rtl/amo_bank_execute.sv",
    "rtl/amo_bank.sv",
    "rtl/amo_order.sv",
    "rtl/amo_reset.sv",
    "rtl/amo_ring.sv",
    "rtl/amo_request.sv",
    "rtl/amo_ahb.sv",
    "rtl/amo_counters.sv",
    "rtl/amo_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "amo_slice_tb",
    "files": [
      "tb/amo_ref_model.sv",
      "tb/amo_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=same_line",
      "+test=interleave",
      "+test=locks",
      "+test=directed",
      "+test=full",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=ring",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/amo_ref_model.sv",
  "macros": [
    "amo_bank",
    "amo_order",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/amo_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
