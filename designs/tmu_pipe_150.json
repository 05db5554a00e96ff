{
  "top": "tmu_pipe",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_float_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_reset_stage.sv",
    "rtl/tmu_recip.sv",
    "rtl/tmu_coord.sv",
    "rtl/tmu_addr.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_texsel.sv",
    "rtl/tmu_filter.sv",
    "rtl/tmu_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tmu_pipe_tb",
    "files": [
      "model/tmu_model_pkg.sv",
      "tb/tmu_pipe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seams",
      "+test=extremes",
      "+test=blank",
      "+test=mode_change",
      "+test=descriptors",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/tmu_pipe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
