{
  "top": "scaler",
  "files": [
    "rtl/scaler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lbuf_sram.sv",
    "rtl/lbuf.sv",
    "rtl/lbuf_ctrl.sv",
    "rtl/gram_if.sv",
    "rtl/fetch_sched.sv",
    "rtl/host_fmt.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/window.sv",
    "rtl/lane.sv",
    "rtl/out_merge.sv",
    "rtl/scaler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scaler_tb",
    "files": ["model/scaler_model.sv", "tb/scaler_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=edges", "+test=native16", "+test=directions", "+test=reset700", "+test=commit_reset", "+test=resets", "+test=ahb", "+test=host", "+test=random", "+test=tcon", "+test=slots"]
  },
  "spec": "doc/spec.rst",
  "model": "model/scaler_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/scaler_func.sdc"]},
  "goal": {"figure": "throughput_mpixel_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
