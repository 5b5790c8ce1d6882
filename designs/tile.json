{
  "top": "tdcr_tile",
  "files": [
    "rtl/tdcr_pkg.sv",
    "rtl/tdcr_clock_gate.sv",
    "rtl/tdcr_pixel_port.sv",
    "rtl/tdcr_rate_counters.sv",
    "rtl/tdcr_ranker.sv",
    "rtl/tdcr_crossbar.sv",
    "rtl/tdcr_lane.sv",
    "rtl/tdcr_event_merge.sv",
    "rtl/tdcr_tile_config.sv",
    "rtl/tdcr_tile_timebase.sv",
    "rtl/tdcr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_workload.txt",
      "tests/cases/tile_ranker.txt",
      "tests/cases/tile_ready.txt",
      "tests/cases/tile_hold.txt",
      "tests/cases/tile_markers.txt",
      "tests/cases/tile_config.txt",
      "tests/cases/tile_reset.txt",
      "tests/cases/tile_random_1.txt",
      "tests/cases/tile_random_2.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ranker",
      "+test=ready",
      "+test=hold",
      "+test=markers",
      "+test=config",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdcr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rebind_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
