{
  "top": "rex_engine",
  "files": [
    "rtl/rex_pkg.sv",
    "rtl/rex_sync.sv",
    "rtl/rex_reset_sync.sv",
    "rtl/rex_clock_gate.sv",
    "rtl/rex_sram_256x128.sv",
    "rtl/rex_sram_256x64.sv",
    "rtl/rex_sram_256x32.sv",
    "rtl/rex_ahb_slave.sv",
    "rtl/rex_cfg.sv",
    "rtl/rex_class_map.sv",
    "rtl/rex_intake.sv",
    "rtl/rex_window_port.sv",
    "rtl/rex_class_port.sv",
    "rtl/rex_dispatch.sv",
    "rtl/rex_lane.sv",
    "rtl/rex_xbar.sv",
    "rtl/rex_capture.sv",
    "rtl/rex_backtrack.sv",
    "rtl/rex_result.sv",
    "rtl/rex_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rex_engine_tb",
    "files": ["tb/rex_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=intake",
      "+test=one_bank",
      "+test=long_tagged",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_hclk",
      "+test=err_count",
      "+test=capture",
      "+test=latency",
      "+test=starvation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rex_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rex_engine/config.mk", "sdc": ["constraints/rex_engine.sdc"]},
  "goal": {"figure": "scan_bytes_per_kcycle_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
