{
  "top": "bfe_tile",
  "files": [
    "rtl/lib/bfe_clock_gate.v",
    "rtl/tile/bfe_angle.v",
    "rtl/tile/bfe_cordic.v",
    "rtl/tile/bfe_cordic_stage.v",
    "rtl/tile/bfe_hazard.v",
    "rtl/tile/bfe_offdiag.v",
    "rtl/tile/bfe_operand.v",
    "rtl/tile/bfe_pair_seq.v",
    "rtl/tile/bfe_program_rom.v",
    "rtl/tile/bfe_regfile.v",
    "rtl/tile/bfe_role_map.v",
    "rtl/tile/bfe_round.v",
    "rtl/tile/bfe_tile.v",
    "rtl/tile/bfe_tile_drain.v",
    "rtl/tile/bfe_tile_load.v",
    "rtl/tile/bfe_write_mask.v",
    "rtl/tile/bfe_writeback.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfe_top_tb",
    "files": [
      "rtl/lib/bfe_reset_sync.v",
      "rtl/lib/bfe_sram_128x64.v",
      "rtl/lib/bfe_sram_256x128.v",
      "rtl/lib/bfe_sync2.v",
      "rtl/top/bfe_apb_regs.v",
      "rtl/top/bfe_bcast.v",
      "rtl/top/bfe_cdc.v",
      "rtl/top/bfe_cdc_handshake.v",
      "rtl/top/bfe_drain.v",
      "rtl/top/bfe_h_in.v",
      "rtl/top/bfe_h_store.v",
      "rtl/top/bfe_passthru.v",
      "rtl/top/bfe_pt_stage.v",
      "rtl/top/bfe_quant.v",
      "rtl/top/bfe_report.v",
      "rtl/top/bfe_reset_ctrl.v",
      "rtl/top/bfe_sched.v",
      "rtl/top/bfe_sounding.v",
      "rtl/top/bfe_sv_store.v",
      "rtl/top/bfe_top.v",
      "rtl/top/bfe_v_store.v",
      "tb/bfe_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=soundings",
      "+test=sweeps",
      "+test=backpressure +seed=1",
      "+test=apb",
      "+test=config",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_reset +seed=1",
      "+test=backpressure +seed=2",
      "+test=min_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfe_tile/config.mk",
    "sdc": [
      "constraints/bfe_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "tone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}