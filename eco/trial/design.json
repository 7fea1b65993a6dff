{
  "top": "bayamo_dpd",
  "files": [
    "build/trial/src/rtl/common/bayamo_pkg.sv",
    "build/trial/src/rtl/common/sync_2ff.sv",
    "build/trial/src/rtl/common/reset_sync.sv",
    "build/trial/src/rtl/common/reset_flag_sync.sv",
    "build/trial/src/rtl/common/shadow_rx.sv",
    "build/trial/src/rtl/common/clock_gate.sv",
    "build/trial/src/rtl/common/clock_mux.sv",
    "build/trial/src/rtl/mem/regfile_128x64_wrap.sv",
    "build/trial/src/rtl/mem/sram_256x64_wrap.sv",
    "build/trial/src/rtl/mem/sram_128x64_wrap.sv",
    "build/trial/src/rtl/branch/carry_save_adder.sv",
    "build/trial/src/rtl/branch/gain_sum.sv",
    "build/trial/src/rtl/branch/complex_mult.sv",
    "build/trial/src/rtl/branch/trap_estimator.sv",
    "build/trial/src/rtl/branch/thermal_tracker.sv",
    "build/trial/src/rtl/branch/table_write_port.sv",
    "build/trial/src/rtl/branch/dpd_branch.sv",
    "build/trial/src/rtl/engine/mul_split.sv",
    "build/trial/src/rtl/engine/env_unit.sv",
    "build/trial/src/rtl/engine/obs_scale.sv",
    "build/trial/src/rtl/engine/obs_capture.sv",
    "build/trial/src/rtl/engine/sample_fetch.sv",
    "build/trial/src/rtl/engine/align_unit.sv",
    "build/trial/src/rtl/engine/update_unit.sv",
    "build/trial/src/rtl/engine/publish_unit.sv",
    "build/trial/src/rtl/engine/window_port.sv",
    "build/trial/src/rtl/engine/adapt_engine.sv",
    "build/trial/src/rtl/top/occ.sv",
    "build/trial/src/rtl/top/hclk_root.sv",
    "build/trial/src/rtl/top/tx_front.sv",
    "build/trial/src/rtl/top/tx_capture.sv",
    "build/trial/src/rtl/top/shadow_send.sv",
    "build/trial/src/rtl/top/ahb_regs.sv",
    "build/trial/src/rtl/top/bayamo_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "orx_clk",
      "period_ns": 1.80844,
      "target_ns": 1.80844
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
      "build/trial/src/tb/bayamo_tb.sv"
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
      "+test=done_irq_off"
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
