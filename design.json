{
  "top": "eru",
  "files": [
    "rtl/eru_pkg.sv",
    "rtl/eru_score_pkg.sv",
    "rtl/eru_sync.sv",
    "rtl/eru_reset_sync.sv",
    "rtl/eru_sync_reset.sv",
    "rtl/eru_clock_gate.sv",
    "rtl/eru_sram_256x32.sv",
    "rtl/eru_sram_512x32.sv",
    "rtl/eru_async_fifo.sv",
    "rtl/eru_framing.sv",
    "rtl/eru_parser.sv",
    "rtl/eru_ingress.sv",
    "rtl/eru_splitter.sv",
    "rtl/eru_corrector.sv",
    "rtl/eru_staging.sv",
    "rtl/eru_regs.sv",
    "rtl/eru_sqrt.sv",
    "rtl/eru_precompute.sv",
    "rtl/eru_kinematic.sv",
    "rtl/eru_lane.sv",
    "rtl/eru_scorer.sv",
    "rtl/eru_formatter.sv",
    "rtl/eru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.62,
      "target_ns": 9.62
    },
    {
      "port": "fe_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eru_tb",
    "files": [
      "tb/eru_ref_pkg.sv",
      "tb/eru_stimulus_pkg.sv",
      "tb/eru_bench_pkg.sv",
      "tb/eru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=config",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=malformed",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eru_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/eru_flow.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
