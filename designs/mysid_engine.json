{
  "top": "mysid_engine",
  "files": [
    "rtl/mysid_pkg.sv",
    "rtl/mysid_clock_gate.sv",
    "rtl/mysid_sync.sv",
    "rtl/mysid_reset_sync.sv",
    "rtl/mysid_sram_256x128.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mysid_engine_tb",
    "files": ["tb/mysid_ref_pkg.sv", "tb/mysid_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=bank_hazard",
      "+test=single",
      "+test=one_bank",
      "+test=groups",
      "+test=all_connections",
      "+test=command_wait",
      "+test=lifecycle",
      "+test=illegal",
      "+test=reset",
      "+test=random +seed=1",
      "+test=fixed_set +then=pick_order",
      "+test=sparse_states"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mysid_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/mysid_engine/config.mk", "sdc": ["constraints/mysid_engine.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Reconfigurable network-on-chip solutions for complex systems"]}
}
