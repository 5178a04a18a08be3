{
  "top": "pca_channel",
  "files": ["build/eco/rtl/common/*.sv", "build/eco/rtl/channel/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "smp_clk",  "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pca_tb",
    "files": ["build/eco/rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_smp",
      "+test=backpressure",
      "+test=overload",
      "+test=first_pulse",
      "+test=burst",
      "+test=single",
      "+test=edges",
      "+test=axi",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pca_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pca_channel/config.mk", "sdc": ["constraints/pca_channel.func.sdc"]},
  "goal": {"figure": "bench_pulse_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
