{
  "top": "gdc",
  "files": [
    "rtl/gdc_sync2.sv",
    "rtl/gdc_clock_gate.sv",
    "rtl/gdc_sram_512x32.sv",
    "rtl/gdc_sram_256x32.sv",
    "rtl/gdc_clkrst.sv",
    "rtl/gdc_csa_tree.sv",
    "rtl/gdc_sine_table.sv",
    "rtl/gdc_capture.sv",
    "rtl/gdc_code.sv",
    "rtl/gdc_epoch.sv",
    "rtl/gdc_corr.sv",
    "rtl/gdc_hist.sv",
    "rtl/gdc_eq.sv",
    "rtl/gdc_regs_core.sv",
    "rtl/gdc_regs.sv",
    "rtl/gdc_kalman.sv",
    "rtl/gdc_lms.sv",
    "rtl/gdc_engine.sv",
    "rtl/gdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "hresetn",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gdc_tb",
    "files": [
      "tb/gdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase90",
      "+test=drift",
      "+test=bin_change",
      "+test=invalid",
      "+test=epoch_len",
      "+test=ahb",
      "+test=cdc",
      "+test=collide",
      "+test=overrun",
      "+test=reset",
      "+test=lms_delay,scan"
    ]
  },
  "spec": "doc/gdc.rst",
  "model": "model/gdc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/gdc/setup.mk",
    "sdc": [
      "constraints/gdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
