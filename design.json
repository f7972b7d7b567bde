{
  "top": "castle_elp",
  "files": [
    "rtl/castle_elp_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/path_clear.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/clock_reset.sv",
    "rtl/mac_rx.sv",
    "rtl/page_manager.sv",
    "rtl/class_queues.sv",
    "rtl/gate_control.sv",
    "rtl/ingress.sv",
    "rtl/scheduler_crc.sv",
    "rtl/scheduler_video_buffer.sv",
    "rtl/container_builder.sv",
    "rtl/replay_buffer.sv",
    "rtl/scheduler.sv",
    "rtl/transmit.sv",
    "rtl/rev_rx.sv",
    "rtl/mac_tx.sv",
    "rtl/reverse_path_config.sv",
    "rtl/reverse_path_nack_scan.sv",
    "rtl/reverse_path.sv",
    "rtl/reverse.sv",
    "rtl/castle_elp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "mac_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "rev_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rev_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "castle_elp_tb",
    "files": [
      "tb/castle_elp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=video +seed=2",
      "+test=reverse +seed=3",
      "+test=replay +seed=4",
      "+test=gates +seed=5",
      "+test=gates +seed=3",
      "+test=ingress +seed=6",
      "+test=resets +seed=7",
      "+test=crossings +seed=8",
      "+test=open_list +seed=9",
      "+test=commit_reset +seed=10",
      "+test=reset_cuts +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/castle_elp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/castle_elp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
