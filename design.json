{
  "top": "ale_top",
  "files": [
    "rtl/ale_pkg.sv",
    "rtl/ale_top.sv",
    "rtl/ale_reset_sync.sv",
    "rtl/ale_sync.sv",
    "rtl/ale_clock_gate.sv",
    "rtl/ale_sram_256x64.sv",
    "rtl/ale_sram_64x256.sv",
    "rtl/ale_ingest.sv",
    "rtl/ale_corrector.sv",
    "rtl/ale_lane.sv",
    "rtl/ale_npll.sv",
    "rtl/ale_lms.sv",
    "rtl/ale_lms_conv.sv",
    "rtl/ale_coef.sv",
    "rtl/ale_capture.sv",
    "rtl/ale_apb_regs.sv",
    "rtl/ale_apb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ale_tb",
    "files": [
      "tb/ale_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap +seed=1 +pclk_phase_ns=6.1",
      "+test=stream +seed=1 +pclk_ns=10.03",
      "+test=core_reset +seed=1 +pclk_ns=9.97 +pclk_phase_ns=1.7",
      "+test=apb_reset +seed=1 +pclk_ns=10.05 +pclk_phase_ns=8.2",
      "+test=both_reset +seed=2 +pclk_ns=9.95 +pclk_phase_ns=4.4",
      "+test=regs",
      "+test=memory +seed=1 +pclk_ns=10.02",
      "+test=capture +seed=1 +pclk_phase_ns=0.9",
      "+test=pll_lms +seed=1",
      "+test=tone_refused +seed=1 +pclk_ns=9.99",
      "+test=random +seed=3 +pclk_ns=10.04 +pclk_phase_ns=2.6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corrector.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
