{
  "top": "pegasus_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_float_pkg.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_reset_stage.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_recip.sv",
    "rtl/tmu_coord.sv",
    "rtl/tmu_addr.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_texsel.sv",
    "rtl/tmu_filter.sv",
    "rtl/tmu_pipe.sv",
    "rtl/tmu_ahb_slave.sv",
    "rtl/tmu_regs.sv",
    "rtl/tmu_span_in.sv",
    "rtl/tmu_span_setup.sv",
    "rtl/tmu_stepper.sv",
    "rtl/tmu_axi_reader.sv",
    "rtl/tmu_merge.sv",
    "rtl/pegasus_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pegasus_tmu_tb",
    "files": [
      "model/tmu_model_pkg.sv",
      "tb/pegasus_tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=reload +seed=2",
      "+test=short_spans +seed=3",
      "+test=axi_errors +seed=4",
      "+test=quad_order +seed=8",
      "+test=resets +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2",
      "+test=bridge_sweep +seed=7",
      "+test=error_address +seed=9",
      "+test=stop_on_error +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "tmu_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/pegasus_tmu.mk",
    "sdc": [
      "constraints/pegasus_tmu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
