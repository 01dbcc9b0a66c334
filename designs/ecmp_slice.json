{
  "top": "ecmp_slice",
  "files": [
    "rtl/ecmp_pkg.sv",
    "rtl/ecmp_sync.sv",
    "rtl/ecmp_clock_gate.sv",
    "rtl/ecmp_sram_group.sv",
    "rtl/ecmp_rf_128x64.sv",
    "rtl/ecmp_collar_sram.sv",
    "rtl/ecmp_collar_rf.sv",
    "rtl/ecmp_crc32.sv",
    "rtl/ecmp_bin_calc.sv",
    "rtl/ecmp_interval_flags.sv",
    "rtl/ecmp_counter_update.sv",
    "rtl/ecmp_move_watch.sv",
    "rtl/ecmp_heavy_list.sv",
    "rtl/ecmp_link_counters.sv",
    "rtl/ecmp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ecmp_slice_tb",
    "files": [
      "tb/ecmp_model_pkg.sv",
      "tb/ecmp_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=interval",
      "+test=move",
      "+test=two_moves",
      "+test=duplicate",
      "+test=invalid",
      "+test=saturation",
      "+test=idle",
      "+test=reset",
      "+test=tables",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ecmp_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecmp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}