{
  "top": "hyrrokkin_lz",
  "files": [
    "rtl/lz_pkg.sv",
    "rtl/lz_sram_sp.sv",
    "rtl/lz_clock_gate.sv",
    "rtl/lz_sync.sv",
    "rtl/lz_reset_sync.sv",
    "rtl/lz_page_in.sv",
    "rtl/lz_history.sv",
    "rtl/lz_hash_head.sv",
    "rtl/lz_tree_walker.sv",
    "rtl/lz_match_collect.sv",
    "rtl/lz_price_lane.sv",
    "rtl/lz_price_engine.sv",
    "rtl/lz_price_tables.sv",
    "rtl/lz_trace.sv",
    "rtl/lz_apb_regs.sv",
    "rtl/lz_apb_bridge.sv",
    "rtl/hyrrokkin_lz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hyrrokkin_lz_tb",
    "files": [
      "model/lz_model.sv",
      "tb/lz_tb_pkg.sv",
      "tb/hyrrokkin_lz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=matches",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=clock_ratio",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lz_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
