{
  "top": "privas_scc",
  "files": [
    "rtl/scc_pkg.sv",
    "rtl/scc_sram_1p256x48.sv",
    "rtl/scc_sram_2p256x32.sv",
    "rtl/scc_clock_gate.sv",
    "rtl/scc_sync.sv",
    "rtl/scc_reset_sync.sv",
    "rtl/scc_thru.sv",
    "rtl/scc_ring.sv",
    "rtl/scc_ingest.sv",
    "rtl/scc_cache.sv",
    "rtl/scc_window.sv",
    "rtl/scc_rotator.sv",
    "rtl/scc_engine.sv",
    "rtl/scc_tokenizer.sv",
    "rtl/scc_fm_guard.sv",
    "rtl/scc_tokens.sv",
    "rtl/scc_builder.sv",
    "rtl/scc_emitter.sv",
    "rtl/privas_scc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "privas_scc_tb",
    "files": [
      "tb/scc_tb_pkg.sv",
      "tb/scc_tb_frame_memory.sv",
      "tb/scc_tb_stream_sink.sv",
      "tb/scc_tb_thru_checker.sv",
      "tb/scc_tb_ring_master.sv",
      "tb/privas_scc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=screen",
      "+test=tag_wrap",
      "+test=stalls",
      "+test=stalls +seed=7",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=config",
      "+test=test_mode",
      "+test=cut_frame"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scc_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/privas_scc.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
