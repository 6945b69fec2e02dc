{
  "top": "ars_top",
  "files": ["build/span_src/rtl/ars_pkg.sv", "build/span_src/rtl/common/*.sv", "build/span_src/rtl/lane/*.sv", "build/span_src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.689, "target_ns": 0.689},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ars_tb",
    "files": ["build/span_src/tb/ars_ahb_master.sv", "build/span_src/tb/ars_comparator.sv", "build/span_src/tb/ars_renderer.sv", "build/span_src/tb/ars_tb.sv"],
    "inc": [],
    "data": ["build/span_src/tb/vectors"],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": ["+test=workload", "+test=strips", "+test=slow_slice", "+test=extremes", "+test=errors",
                 "+test=ahb", "+test=reset_core", "+test=reset_fabric", "+test=reset_min", "+test=wrap",
                 "+test=top_rows +vectors=build/span_src/tb/vectors",
                 "+test=cfg_stop +vectors=build/span_src/tb/vectors"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ars_model.py",
  "macros": [
    {"name": "fakeram7_256x32", "model": "build/span_src/tb/models/fakeram7_256x32.sv"},
    {"name": "fakeram7_128x64", "model": "build/span_src/tb/models/fakeram7_128x64.sv"},
    {"name": "fakeram_256x64", "model": "build/span_src/tb/models/fakeram_256x64.sv"},
    {"name": "ars_lane"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["flow/constraints/ars_top.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Integrated Real-Time Phase Modelling for Trapped Ion Quantum Information Processing, section 3.8 and figure 16a"]}
}
