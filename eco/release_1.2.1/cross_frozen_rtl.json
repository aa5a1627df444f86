{
  "top": "thermal_ctx",
  "files": [
    "rtl/ctx_pkg.sv",
    "rtl/ctx_clock_gate.sv",
    "rtl/ctx_sram_256x128.sv",
    "rtl/ctx_sram_256x32.sv",
    "rtl/bank_valid.sv",
    "rtl/bank_port.sv",
    "rtl/bank_lookup.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_walker.sv",
    "rtl/ctx_bank.sv",
    "rtl/ctx_reset_pipe.sv",
    "rtl/ctx_front.sv",
    "rtl/ctx_merge.sv",
    "rtl/ctx_axi.sv",
    "rtl/thermal_ctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "thermal_ctx_tb",
    "files": [
      "build/eco/src/model/ctx_ref_pkg.sv",
      "build/eco/src/tb/ctx_driver.sv",
      "build/eco/src/tb/ctx_host.sv",
      "build/eco/src/tb/ctx_scoreboard.sv",
      "build/eco/src/tb/thermal_ctx_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=errors",
      "+test=merge",
      "+test=invalidate",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=banks",
      "+test=walks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/ctx_ref_pkg.sv",
  "macros": [
    "ctx_bank",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/thermal_ctx/func.sdc"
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
