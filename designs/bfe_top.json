{
  "top": "bfe_top",
  "files": [
    "rtl/lib/bfe_clock_gate.v",
    "rtl/lib/bfe_sync2.v",
    "rtl/lib/bfe_reset_sync.v",
    "rtl/lib/bfe_sram_256x128.v",
    "rtl/lib/bfe_sram_128x64.v",
    "rtl/tile/bfe_regfile.v",
    "rtl/tile/bfe_cordic.v",
    "rtl/tile/bfe_angle.v",
    "rtl/tile/bfe_pair_seq.v",
    "rtl/tile/bfe_offdiag.v",
    "rtl/tile/bfe_writeback.v",
    "rtl/tile/bfe_tile_drain.v",
    "rtl/tile/bfe_tile.v",
    "rtl/top/bfe_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bfe_top_tb",
    "files": ["tb/bfe_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "bfe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/bfe_top/config.mk", "sdc": ["constraints/bfe_top.func.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
