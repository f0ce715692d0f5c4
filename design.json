{
  "top": "buteo_rte",
  "files": [
    "rtl/buteo_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_mux_ring.sv",
    "rtl/sram_regfile.sv",
    "rtl/sram_route.sv",
    "rtl/ingress.sv",
    "rtl/beat_fifo.sv",
    "rtl/lane.sv",
    "rtl/scanner.sv",
    "rtl/dispatch.sv",
    "rtl/replay.sv",
    "rtl/egress.sv",
    "rtl/ring_node.sv",
    "rtl/csr.sv",
    "rtl/buteo_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buteo_rte_tb",
    "files": [
      "model/buteo_model.sv",
      "tb/buteo_rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=replay",
      "+test=events",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=saturate",
      "+test=backtoback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/buteo_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
