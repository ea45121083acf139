{
  "top": "cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/async_fifo.sv",
    "rtl/bin_bank.sv",
    "rtl/bin_mem.sv",
    "rtl/cal_mem.sv",
    "rtl/calibration.sv",
    "rtl/calibration_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cluster_lane.sv",
    "rtl/cluster_pipeline.sv",
    "rtl/cluster_queue.sv",
    "rtl/core_bridge.sv",
    "rtl/core_clock_root.sv",
    "rtl/crc32_word.sv",
    "rtl/event_format.sv",
    "rtl/frame_control.sv",
    "rtl/gated_register.sv",
    "rtl/link_core_side.sv",
    "rtl/link_peer_side.sv",
    "rtl/output_arbiter.sv",
    "rtl/reset_distribution.sv",
    "rtl/reset_sequencer.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_bit.sv",
    "rtl/revision_bits.sv",
    "rtl/row_window.sv",
    "rtl/spectrum_dispatch.sv",
    "rtl/spectrum_readout.sv",
    "rtl/sync_2ff.sv",
    "rtl/trigger_edge.sv",
    "rtl/cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "out_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_model.sv",
      "tb/cpr_stimulus.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=bins",
      "+test=readout_stop",
      "+test=reset_counts",
      "+test=resets",
      "+test=stop_restart",
      "+test=reset_cases",
      "+test=commit_window",
      "+test=registers",
      "+test=scan_mode",
      "+test=dropped_saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cpr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
