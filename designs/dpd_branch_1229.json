{
  "top": "dpd_branch",
  "files": [
    "rtl/common/bayamo_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/mem/regfile_128x64_wrap.sv",
    "rtl/branch/carry_save_adder.sv",
    "rtl/branch/gain_sum.sv",
    "rtl/branch/complex_mult.sv",
    "rtl/branch/trap_estimator.sv",
    "rtl/branch/thermal_tracker.sv",
    "rtl/branch/table_write_port.sv",
    "rtl/branch/dpd_branch.sv"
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
    }
  ],
  "reset": {
    "port": "tx_srst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "orx_srst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "bayamo_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/reset_flag_sync.sv",
      "rtl/common/shadow_rx.sv",
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/mem/sram_256x64_wrap.sv",
      "rtl/mem/sram_128x64_wrap.sv",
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
      "rtl/top/bayamo_dpd.sv",
      "tb/bayamo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_branch_main",
    "plusargs": [
      "+test=workload",
      "+test=trap",
      "+test=thermal",
      "+test=gainsum",
      "+test=reset_tx"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_branch/config.tcl",
    "sdc": [
      "constraints/dpd_branch/func.sdc"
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
