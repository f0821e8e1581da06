{
  "top": "rxc_top",
  "files": [
    "build/grade/src/rtl/rxc_pkg.sv",
    "build/grade/src/rtl/rxc_sync.sv",
    "build/grade/src/rtl/rxc_reset_sync.sv",
    "build/grade/src/rtl/rxc_clock_mux.sv",
    "build/grade/src/rtl/rxc_clock_gate.sv",
    "build/grade/src/rtl/rxc_sram_64x256.sv",
    "build/grade/src/rtl/rxc_sram_256x128.sv",
    "build/grade/src/rtl/rxc_sram_256x32.sv",
    "build/grade/src/rtl/rxc_ptp_timer.sv",
    "build/grade/src/rtl/rxc_rx_time.sv",
    "build/grade/src/rtl/rxc_key_build.sv",
    "build/grade/src/rtl/rxc_ingress_10g.sv",
    "build/grade/src/rtl/rxc_ingress_1g.sv",
    "build/grade/src/rtl/rxc_async_fifo.sv",
    "build/grade/src/rtl/rxc_port_fifo.sv",
    "build/grade/src/rtl/rxc_key_queue.sv",
    "build/grade/src/rtl/rxc_walk_ctrl.sv",
    "build/grade/src/rtl/rxc_match_unit.sv",
    "build/grade/src/rtl/rxc_resolve.sv",
    "build/grade/src/rtl/rxc_classifier.sv",
    "build/grade/src/rtl/rxc_buffer_mgr.sv",
    "build/grade/src/rtl/rxc_desc_rings.sv",
    "build/grade/src/rtl/rxc_egress.sv",
    "build/grade/src/rtl/rxc_frame_buffer.sv",
    "build/grade/src/rtl/rxc_ahb_slave.sv",
    "build/grade/src/rtl/rxc_regs.sv",
    "build/grade/src/rtl/rxc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx10_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "rxq_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ptp_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx10_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ptp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxc_tb",
    "files": [
      "build/grade/src/model/rxc_model.sv",
      "build/grade/src/tb/rxc_frames.sv",
      "build/grade/src/tb/rxc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +units=8",
      "+test=mixed +units=8",
      "+test=mixed +seed=2 +units=8",
      "+test=errors +units=8",
      "+test=limits +units=8",
      "+test=ahb +units=8",
      "+test=reset_core +units=8",
      "+test=reset_rx10 +units=8",
      "+test=reset_rxq +units=8",
      "+test=reset_hclk +units=8",
      "+test=reset_ptp +units=8",
      "+test=reset_short +units=8"
    ]
  },
  "spec": "build/grade/src/doc/plan.rst",
  "model": [
    "build/grade/src/model/*.sv"
  ],
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/grade/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_classified_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
