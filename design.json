{
  "top": "sic",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_reset_sync.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_async_fifo.sv",
    "rtl/sic_sram_2p_256x32.sv",
    "rtl/sic_sram_1p_256x32.sv",
    "rtl/sic_sram_1p_256x64.sv",
    "rtl/sic_tap.sv",
    "rtl/sic_mbist.sv",
    "rtl/sic_ingest.sv",
    "rtl/sic_user_state.sv",
    "rtl/sic_scheduler.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_crossbar.sv",
    "rtl/sic_residual_bank.sv",
    "rtl/sic_combiner.sv",
    "rtl/sic_symbol_store.sv",
    "rtl/sic_symbol_out.sv",
    "rtl/sic_residual_out.sv",
    "rtl/sic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5,    "target_ns": 7.5},
    {"port": "clk_fe",   "period_ns": 16.276, "target_ns": 16.276},
    {"port": "tck",      "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fe_n", "active": "low", "sync": false},
    {"port": "trst_n",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sic_tb",
    "files": ["tb/sic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=reconfig",
      "+test=offsets",
      "+test=mixed",
      "+test=malformed",
      "+test=backpressure",
      "+test=rst_core",
      "+test=rst_fe",
      "+test=rst_tck",
      "+test=tap",
      "+test=mbist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
