{
  "top": "bfe_tile",
  "files": [
    "rtl/lib/bfe_clock_gate.v",
    "rtl/tile/bfe_regfile.v",
    "rtl/tile/bfe_cordic.v",
    "rtl/tile/bfe_angle.v",
    "rtl/tile/bfe_pair_seq.v",
    "rtl/tile/bfe_offdiag.v",
    "rtl/tile/bfe_writeback.v",
    "rtl/tile/bfe_tile_drain.v",
    "rtl/tile/bfe_tile.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bfe_top_tb",
    "files": [
      "rtl/lib/bfe_sync2.v",
      "rtl/lib/bfe_reset_sync.v",
      "rtl/lib/bfe_sram_256x128.v",
      "rtl/lib/bfe_sram_128x64.v",
      "rtl/top/bfe_top.v",
      "tb/bfe_top_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/bfe_tile/config.mk", "sdc": ["constraints/bfe_tile.func.sdc"]},
  "goal": {"figure": "tone_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
