{
  "top": "cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/cal_mem.sv",
    "rtl/bin_mem.sv",
    "rtl/cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "out_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "out_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cpr_tb",
    "files": ["tb/cpr_model.sv", "tb/cpr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cpr_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cpr_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
