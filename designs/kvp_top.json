{
  "top": "kvp_top",
  "files": [
    "rtl/kvp_pkg.sv",
    "rtl/kvp_clock_gate.sv",
    "rtl/kvp_sram_256x64.sv",
    "rtl/kvp_sram_256x128.sv",
    "rtl/kvp_sram_128x64.sv",
    "rtl/kvp_rf_64x64.sv",
    "rtl/kvp_slice_ctrl.sv",
    "rtl/kvp_wbuf.sv",
    "rtl/kvp_tile.sv",
    "rtl/kvp_accum.sv",
    "rtl/kvp_quant_max.sv",
    "rtl/kvp_quant_round.sv",
    "rtl/kvp_latent.sv",
    "rtl/kvp_upsum.sv",
    "rtl/kvp_slice.sv",
    "rtl/kvp_wt_dist.sv",
    "rtl/kvp_act_bcast.sv",
    "rtl/kvp_page_map.sv",
    "rtl/kvp_reduce.sv",
    "rtl/kvp_csr.sv",
    "rtl/kvp_sched.sv",
    "rtl/kvp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kvp_tb",
    "files": [
      "tb/kvp_bench_pkg.sv",
      "tb/kvp_tb_checker.sv",
      "tb/kvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=r1_pairing",
      "+test=r2_drain_race",
      "+test=r3_quant_corners",
      "+test=r5_csr_reset",
      "+test=r6_reframe",
      "+test=resets",
      "+test=backpressure",
      "+test=framing",
      "+test=rounding_ties",
      "+test=csr_reset_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "kvp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvp_top/setup.tcl",
    "sdc": [
      "constraints/kvp_top.sdc",
      "constraints/kvp_top_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
