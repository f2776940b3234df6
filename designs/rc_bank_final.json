{
  "top": "rc_bank",
  "files": [
    "build/final/rtl/rc_sram_256x64.sv",
    "build/final/rtl/rc_sram_256x128.sv",
    "build/final/rtl/rc_clock_gate.sv",
    "build/final/rtl/rc_bank_tags.sv",
    "build/final/rtl/rc_bank_data.sv",
    "build/final/rtl/rc_bank_issue.sv",
    "build/final/rtl/rc_bank_miss.sv",
    "build/final/rtl/rc_bank_fill.sv",
    "build/final/rtl/rc_bank_scan.sv",
    "build/final/rtl/rc_bank_out.sv",
    "build/final/rtl/rc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "bank_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rc_top_tb",
    "files": [
      "build/final/rtl/rc_sram_2048x39.sv",
      "build/final/rtl/rc_reset_sync.sv",
      "build/final/rtl/rc_lookup_in.sv",
      "build/final/rtl/rc_xbar.sv",
      "build/final/rtl/rc_resp_merge.sv",
      "build/final/rtl/rc_walker.sv",
      "build/final/rtl/rc_cfg.sv",
      "build/final/rtl/rc_passthru.sv",
      "build/final/rtl/rc_top.sv",
      "build/final/tb/rc_ref_model.sv",
      "build/final/tb/rc_top_tb.sv"
    ],
    "inc": [
      "build/final/tb"
    ],
    "instance": "dut.u_bank0",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=hotkey",
      "+test=fill_scan",
      "+test=stale",
      "+test=config",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=passthru +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=waiters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/final/tb/rc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rc_bank.tcl",
    "sdc": [
      "constraints/rc_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
