{
  "top": "delaware_tsc",
  "files": [
    "build/release-1.2/src/rtl/tsc_mult.v",
    "build/release-1.2/src/rtl/tsc_trim.v",
    "build/release-1.2/src/rtl/tsc_window.v",
    "build/release-1.2/src/rtl/tsc_fir.v",
    "build/release-1.2/src/rtl/tsc_corrector.v",
    "build/release-1.2/src/rtl/tsc_estimator.v",
    "build/release-1.2/src/rtl/tsc_stats.v",
    "build/release-1.2/src/rtl/tsc_coef.v",
    "build/release-1.2/src/rtl/tsc_snapshot.v",
    "build/release-1.2/src/rtl/tsc_bridge.v",
    "build/release-1.2/src/rtl/tsc_axi.v",
    "build/release-1.2/src/rtl/tsc_reset_sync.v",
    "build/release-1.2/src/rtl/tsc_clock_mux.v",
    "build/release-1.2/src/rtl/tsc_clock_gate.v",
    "build/release-1.2/src/rtl/tsc_sram_256x64.v",
    "build/release-1.2/src/rtl/tsc_sram_256x48.v",
    "build/release-1.2/src/rtl/delaware_tsc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_cfg", "period_ns": 15.0, "target_ns": 15.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tsc_tb",
    "files": ["tb/tsc_ref_pkg.sv", "tb/tsc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=sets",
      "+test=axi",
      "+test=fullscale",
      "+test=tone316",
      "+test=snapshot",
      "+test=meet",
      "+test=early_writes",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tsc_tb.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
