{
  "top": "scaler",
  "files": [
    "build/eco/src/rtl/scaler_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/lbuf_sram.sv",
    "build/eco/src/rtl/lbuf.sv",
    "build/eco/src/rtl/lbuf_ctrl.sv",
    "build/eco/src/rtl/gram_if.sv",
    "build/eco/src/rtl/fetch_sched.sv",
    "build/eco/src/rtl/host_fmt.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/cfg_sync.sv",
    "build/eco/src/rtl/window.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/out_merge.sv",
    "build/eco/src/rtl/scaler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scaler_tb",
    "files": ["build/eco/src/model/scaler_model.sv", "build/eco/src/tb/scaler_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=edges", "+test=native16", "+test=directions", "+test=reset700", "+test=commit_reset", "+test=resets", "+test=ahb", "+test=host", "+test=random", "+test=tcon", "+test=slots"]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/scaler_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["build/eco/src/constraints/scaler_func.sdc"]},
  "goal": {"figure": "throughput_mpixel_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
