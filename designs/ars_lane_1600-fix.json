{
  "top": "ars_lane",
  "files": [
    "build/grade_fix_src/rtl/ars_pkg.sv",
    "build/grade_fix_src/rtl/common/*.sv",
    "build/grade_fix_src/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ars_tb",
    "files": [
      "build/grade_fix_src/rtl/top/*.sv",
      "build/grade_fix_src/tb/models/fakeram_256x64.sv",
      "build/grade_fix_src/tb/ars_ahb_master.sv",
      "build/grade_fix_src/tb/ars_comparator.sv",
      "build/grade_fix_src/tb/ars_renderer.sv",
      "build/grade_fix_src/tb/ars_tb.sv"
    ],
    "instance": "dut.u_lane0",
    "inc": [],
    "data": [
      "build/grade_fix_src/tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=slow_slice",
      "+test=extremes",
      "+test=wrap",
      "+test=strips +period_ns=0.627",
      "+test=errors +period_ns=0.627",
      "+test=ahb +period_ns=0.627",
      "+test=reset_core +period_ns=0.627",
      "+test=reset_fabric +period_ns=0.627",
      "+test=reset_min +period_ns=0.627",
      "+test=top_rows +vectors=build/grade_fix_src/tb/vectors",
      "+test=cfg_stop +vectors=build/grade_fix_src/tb/vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ars_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "build/grade_fix_src/tb/models/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "build/grade_fix_src/tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/grade_fix_src/tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/grade_1600.tcl",
    "sdc": [
      "flow/constraints/ars_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Integrated Real-Time Phase Modelling for Trapped Ion Quantum Information Processing, section 3.8 and figure 16a"
    ]
  }
}
