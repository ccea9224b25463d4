{
  "top": "amo_order",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/amo_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "amo_slice_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/clock_gate.sv",
      "rtl/amo_bank_waiters.sv",
      "rtl/amo_bank_execute.sv",
      "rtl/amo_bank.sv",
      "rtl/amo_reset.sv",
      "rtl/amo_ring.sv",
      "rtl/amo_request.sv",
      "rtl/amo_ahb.sv",
      "rtl/amo_counters.sv",
      "rtl/amo_slice.sv",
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
      "+test=ring"
    ],
    "instance": "dut.u_order"
  },
  "spec": "doc/plan.rst",
  "model": "tb/amo_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/amo_order.func.sdc"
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
