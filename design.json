{
  "top": "tranent_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_tables_pkg.sv",
    "rtl/dpd_capture_ctrl.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_clocking.sv",
    "rtl/dpd_coef_out.sv",
    "rtl/dpd_delay_search.sv",
    "rtl/dpd_farrow.sv",
    "rtl/dpd_mac_lane.sv",
    "rtl/dpd_obs_capture.sv",
    "rtl/dpd_ref_capture.sv",
    "rtl/dpd_regfile.sv",
    "rtl/dpd_regressor.sv",
    "rtl/dpd_regressor_terms.sv",
    "rtl/dpd_rf_64x64.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_rsqrt.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_solver.sv",
    "rtl/dpd_solver_saturate.sv",
    "rtl/dpd_solver_scale.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sync.sv",
    "rtl/tranent_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tranent_dpd_tb",
    "files": [
      "tb/tranent_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=3",
      "+test=backpressure",
      "+test=rephase",
      "+test=capture",
      "+test=lags",
      "+test=silent",
      "+test=clipped",
      "+test=cond"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tranent_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
