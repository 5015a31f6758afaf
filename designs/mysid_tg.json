{
  "top": "mysid_tg",
  "files": [
    "rtl/mysid_pkg.sv",
    "rtl/mysid_clock_gate.sv",
    "rtl/mysid_sync.sv",
    "rtl/mysid_reset_sync.sv",
    "rtl/mysid_sram_256x128.sv",
    "rtl/mysid_sram_64x256.sv",
    "rtl/engine/*.sv",
    "rtl/builder/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mysid_tg_tb",
    "files": ["tb/mysid_ref_pkg.sv", "tb/mysid_tg_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=one_connection +then=descriptor_count",
      "+test=one_engine",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=core_reset +seed=3 +then=core_reset_request",
      "+test=ring_reset +seed=4 +then=ring_reset_edge",
      "+test=ring +seed=5",
      "+test=reopen +seed=6",
      "+test=illegal +seed=7",
      "+test=templates +seed=8",
      "+test=commands +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mysid_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "mysid_engine", "mysid_builder"],
  "platform": "asap7",
  "flow": {"config": "flow/mysid_tg/config.mk", "sdc": ["constraints/mysid_tg.sdc"]},
  "goal": {"figure": "bench_mac_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Reconfigurable network-on-chip solutions for complex systems"]}
}
