{
  "top": "pinner_oht",
  "files": [
    "build/r12/src/rtl/reset_register.v",
    "build/r12/src/rtl/sync_cell.v",
    "build/r12/src/rtl/clock_gate.v",
    "build/r12/src/rtl/cdc_handshake.v",
    "build/r12/src/rtl/sram_256x128.v",
    "build/r12/src/rtl/sram_256x64.v",
    "build/r12/src/rtl/store_port.v",
    "build/r12/src/rtl/lookup_path.v",
    "build/r12/src/rtl/unit_allocator.v",
    "build/r12/src/rtl/template_hash.v",
    "build/r12/src/rtl/install_intake.v",
    "build/r12/src/rtl/template_compare.v",
    "build/r12/src/rtl/bucket_table.v",
    "build/r12/src/rtl/refcount_table.v",
    "build/r12/src/rtl/table_sweep.v",
    "build/r12/src/rtl/install_engine.v",
    "build/r12/src/rtl/ahb_regs.v",
    "build/r12/src/rtl/pinner_oht.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/r12/src/model/pinner_ref_pkg.sv",
      "build/r12/src/tb/pinner_oht_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r12/src/tests/cases/hash_cases.hex",
      "build/r12/src/tests/cases/compare_pairs.hex"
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
  "model": "build/r12/src/model/pinner_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
