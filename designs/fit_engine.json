{
  "top": "fit_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/fit_booth.sv",
    "rtl/fit_product.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_count.sv",
    "rtl/fit_argmax.sv",
    "rtl/fit_phase.sv",
    "rtl/fit_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fit_engine_tb",
    "files": [
      "tb/fit_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=all",
      "+test=backtoback",
      "+test=ignored",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=all +cases=tests/cases/engine/stress",
      "+test=reset +cases=tests/cases/engine/stress",
      "+test=extreme"
    ]
  },
  "spec": "doc/fit_engine.rst",
  "model": "model/chinook/engine.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fit_engine/settings.tcl",
    "sdc": [
      "constraints/fit_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_iteration_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}