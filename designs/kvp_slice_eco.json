{
  "top": "kvp_slice",
  "files": [
    "build/eco/rtl/kvp_pkg.sv",
    "build/eco/rtl/kvp_clock_gate.sv",
    "build/eco/rtl/kvp_sram_256x64.sv",
    "build/eco/rtl/kvp_sram_256x128.sv",
    "build/eco/rtl/kvp_sram_128x64.sv",
    "build/eco/rtl/kvp_rf_64x64.sv",
    "build/eco/rtl/kvp_slice_ctrl.sv",
    "build/eco/rtl/kvp_wbuf.sv",
    "build/eco/rtl/kvp_tile.sv",
    "build/eco/rtl/kvp_accum.sv",
    "build/eco/rtl/kvp_quant_max.sv",
    "build/eco/rtl/kvp_quant_round.sv",
    "build/eco/rtl/kvp_latent.sv",
    "build/eco/rtl/kvp_upsum.sv",
    "build/eco/rtl/kvp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvp_tb",
    "files": [
      "build/eco/rtl/kvp_wt_dist.sv",
      "build/eco/rtl/kvp_act_bcast.sv",
      "build/eco/rtl/kvp_page_map.sv",
      "build/eco/rtl/kvp_reduce.sv",
      "build/eco/rtl/kvp_csr.sv",
      "build/eco/rtl/kvp_sched.sv",
      "build/eco/rtl/kvp_top.sv",
      "tb/kvp_bench_pkg.sv",
      "tb/kvp_tb_checker.sv",
      "tb/kvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +rounding=even",
      "+test=latency +rounding=even",
      "+test=r1_pairing +rounding=even",
      "+test=r2_drain_race +rounding=even",
      "+test=r3_quant_corners +rounding=even",
      "+test=r5_csr_reset +rounding=even",
      "+test=r6_reframe +rounding=even",
      "+test=resets +rounding=even",
      "+test=backpressure +rounding=even",
      "+test=framing +rounding=even",
      "+test=rounding_ties +rounding=even"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvp_slice/setup.tcl",
    "sdc": [
      "constraints/kvp_slice.sdc",
      "constraints/kvp_slice_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
