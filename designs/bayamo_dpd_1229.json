{
  "top": "bayamo_dpd",
  "files": [
    "rtl/common/bayamo_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_flag_sync.sv",
    "rtl/common/shadow_rx.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/mem/regfile_128x64_wrap.sv",
    "rtl/mem/sram_256x64_wrap.sv",
    "rtl/mem/sram_128x64_wrap.sv",
    "rtl/branch/carry_save_adder.sv",
    "rtl/branch/gain_sum.sv",
    "rtl/branch/complex_mult.sv",
    "rtl/branch/trap_estimator.sv",
    "rtl/branch/thermal_tracker.sv",
    "rtl/branch/table_write_port.sv",
    "rtl/branch/dpd_branch.sv",
    "rtl/engine/mul_split.sv",
    "rtl/engine/env_unit.sv",
    "rtl/engine/obs_scale.sv",
    "rtl/engine/obs_capture.sv",
    "rtl/engine/sample_fetch.sv",
    "rtl/engine/align_unit.sv",
    "rtl/engine/update_unit.sv",
    "rtl/engine/publish_unit.sv",
    "rtl/engine/window_port.sv",
    "rtl/engine/adapt_engine.sv",
    "rtl/top/occ.sv",
    "rtl/top/hclk_root.sv",
    "rtl/top/tx_front.sv",
    "rtl/top/tx_capture.sv",
    "rtl/top/shadow_send.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/bayamo_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.808,
      "target_ns": 0.8138
    },
    {
      "port": "orx_clk",
      "period_ns": 1.616,
      "target_ns": 1.6276
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "orx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bayamo_tb",
    "files": [
      "tb/bayamo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=trap",
      "+test=thermal",
      "+test=gainsum",
      "+test=ahb",
      "+test=reset_tx",
      "+test=reset_orx",
      "+test=reset_h",
      "+test=occ",
      "+test=timeout",
      "+test=abort_point",
      "+test=scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bayamo_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "dpd_branch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bayamo_dpd/config.tcl",
    "sdc": [
      "constraints/bayamo_dpd/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
