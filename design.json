{
  "top": "grison_imd",
  "files": ["rtl/imd_pkg.sv", "rtl/grison_imd.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "bench": {
    "top": "grison_imd_tb",
    "files": ["tb/grison_imd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/imd_model.h",
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/grison_imd.sdc"]},
  "goal": {"figure": "bench_cycles_per_cu", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
