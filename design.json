{
  "top": "dce",
  "files": ["rtl/dce_pkg.sv", "rtl/dce_clock_gate.sv"],
  "inc": ["rtl"],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dce_tb",
    "files": ["tb/dce_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=config", "+test=edges", "+test=spread", "+test=brightness",
                 "+test=idle", "+test=offsets", "+test=bubbles", "+test=backpressure", "+test=reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile.inc", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "px_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
