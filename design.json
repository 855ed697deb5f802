{
  "top": "dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce.sv",
    "rtl/dce_arbitration.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_compare.sv",
    "rtl/dce_control.sv",
    "rtl/dce_divider.sv",
    "rtl/dce_ingest.sv",
    "rtl/dce_line_store.sv",
    "rtl/dce_moments.sv",
    "rtl/dce_product_tree.sv",
    "rtl/dce_resampler.sv",
    "rtl/dce_result_fifo.sv",
    "rtl/dce_row_fetch.sv",
    "rtl/dce_shift_estimator.sv",
    "rtl/dce_solver.sv",
    "rtl/dce_sum_store.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "dce_tb",
    "files": [
      "tb/dce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tests/late_start"
    ],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=edges",
      "+test=spread",
      "+test=brightness",
      "+test=idle",
      "+test=offsets",
      "+test=bubbles",
      "+test=backpressure",
      "+test=reset",
      "+test=lagging",
      "+test=long"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.inc",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "px_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}