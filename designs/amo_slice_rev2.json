{
  "top": "amo_slice",
  "files": [
    "build/rev2/rtl/amo_pkg.sv",
    "build/rev2/rtl/synchronizer.sv",
    "build/rev2/rtl/clock_gate.sv",
    "build/rev2/rtl/sram_256x128.sv",
    "build/rev2/rtl/sram_256x32.sv",
    "build/rev2/rtl/amo_bank_waiters.sv",
    "build/rev2/rtl/amo_bank_execute.sv",
    "build/rev2/rtl/amo_bank.sv",
    "build/rev2/rtl/amo_order.sv",
    "build/rev2/rtl/amo_reset.sv",
    "build/rev2/rtl/amo_ring.sv",
    "build/rev2/rtl/amo_request.sv",
    "build/rev2/rtl/amo_ahb.sv",
    "build/rev2/rtl/amo_counters.sv",
    "build/rev2/rtl/amo_slice.sv"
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
      "build/rev2/tb/amo_ref_model.sv",
      "build/rev2/tb/amo_slice_tb.sv"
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
  "model": "build/rev2/tb/amo_ref_model.sv",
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
