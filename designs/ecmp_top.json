{
  "top": "ecmp_top",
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
    "rtl/ecmp_slice.sv",
    "rtl/ecmp_ahb_slave.sv",
    "rtl/ecmp_bridge.sv",
    "rtl/ecmp_regs.sv",
    "rtl/ecmp_table_engine.sv",
    "rtl/ecmp_interval_timer.sv",
    "rtl/ecmp_load_unit.sv",
    "rtl/ecmp_move_engine.sv",
    "rtl/ecmp_mbist_seq.sv",
    "rtl/ecmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ecmp_top_tb",
    "files": [
      "tb/ecmp_model_pkg.sv",
      "tb/ecmp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist +fault_macro=u_slice2*u_group_collar +fault_bit=5 +fault_value=1 +fault_index=22",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_traffic",
      "+test=move",
      "+test=move_flow",
      "+test=interval",
      "+test=mbist +fault_macro=u_slice4*g_map[1] +fault_bit=9 +fault_value=0 +fault_index=46",
      "+test=lists,deep_match",
      "+test=stamp_age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ecmp_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "ecmp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecmp_top.sdc"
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