{
  "top": "pinner_oht",
  "files": [
    "rtl/reset_register.v",
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/cdc_handshake.v",
    "rtl/narrow/sram_256x128.v",
    "rtl/narrow/sram_256x64.v",
    "rtl/store_port.v",
    "rtl/lookup_path.v",
    "rtl/unit_allocator.v",
    "rtl/template_hash.v",
    "rtl/install_intake.v",
    "rtl/template_compare.v",
    "rtl/bucket_table.v",
    "rtl/refcount_table.v",
    "rtl/table_sweep.v",
    "rtl/install_engine.v",
    "rtl/ahb_regs.v",
    "rtl/pinner_oht.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "pinner_oht_tb",
    "files": [
      "model/pinner_ref_pkg.sv",
      "tb/pinner_oht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash_cases.hex",
      "tests/cases/compare_pairs.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=lookup",
      "+test=install",
      "+test=delete",
      "+test=order",
      "+test=flush",
      "+test=ahb",
      "+test=reset",
      "+test=handshake",
      "+test=capacity",
      "+test=saturate",
      "+test=random +seed=7",
      "+test=workload +contexts=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pinner_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/narrow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
