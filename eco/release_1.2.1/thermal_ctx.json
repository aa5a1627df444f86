{
  "top": "thermal_ctx",
  "files": [
    "build/eco/src/rtl/ctx_pkg.sv",
    "build/eco/src/rtl/ctx_clock_gate.sv",
    "build/eco/src/rtl/ctx_sram_256x128.sv",
    "build/eco/src/rtl/ctx_sram_256x32.sv",
    "build/eco/src/rtl/bank_valid.sv",
    "build/eco/src/rtl/bank_port.sv",
    "build/eco/src/rtl/bank_lookup.sv",
    "build/eco/src/rtl/bank_arbiter.sv",
    "build/eco/src/rtl/bank_walker.sv",
    "build/eco/src/rtl/ctx_bank.sv",
    "build/eco/src/rtl/ctx_reset_pipe.sv",
    "build/eco/src/rtl/ctx_front.sv",
    "build/eco/src/rtl/ctx_merge.sv",
    "build/eco/src/rtl/ctx_axi.sv",
    "build/eco/src/rtl/thermal_ctx.sv"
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
