{
  "top": "bromo_rte",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_sram_256x128.sv",
    "rtl/rte_sram_256x64.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_skid.sv",
    "rtl/rte_fifo.sv",
    "rtl/rte_crc32c.sv",
    "rtl/rte_retire.sv",
    "rtl/rte_sack_scoreboard.sv",
    "rtl/rte_hole_search.sv",
    "rtl/rte_slice_sched.sv",
    "rtl/rte_slice.sv",
    "rtl/rte_resend_arbiter.sv",
    "rtl/rte_resend_builder.sv",
    "rtl/rte_ack_ingress.sv",
    "rtl/rte_append_ingress.sv",
    "rtl/rte_cfg_decoder.sv",
    "rtl/rte_cpl_egress.sv",
    "rtl/bromo_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.640,
      "target_ns": 0.640
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bromo_rte_tb",
    "files": [
      "tb/rte_ref_model.sv",
      "tb/bromo_rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=wrap",
      "+test=drops",
      "+test=ordering",
      "+test=config",
      "+test=stalls",
      "+test=digests",
      "+test=edges",
      "+test=appends",
      "+test=search",
      "+test=meets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rte_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bromo_rte.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.640
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
