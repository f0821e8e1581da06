{
  "top": "rxc_top",
  "files": [
    "rtl/rxc_pkg.sv",
    "rtl/rxc_sync.sv",
    "rtl/rxc_reset_sync.sv",
    "rtl/rxc_clock_mux.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_sram_64x256.sv",
    "rtl/rxc_sram_256x128.sv",
    "rtl/rxc_sram_256x32.sv",
    "rtl/rxc_ptp_timer.sv",
    "rtl/rxc_rx_time.sv",
    "rtl/rxc_key_build.sv",
    "rtl/rxc_ingress_10g.sv",
    "rtl/rxc_ingress_1g.sv",
    "rtl/rxc_async_fifo.sv",
    "rtl/rxc_port_fifo.sv",
    "rtl/rxc_key_queue.sv",
    "rtl/rxc_walk_ctrl.sv",
    "rtl/rxc_match_unit.sv",
    "rtl/rxc_resolve.sv",
    "rtl/rxc_classifier.sv",
    "rtl/rxc_buffer_mgr.sv",
    "rtl/rxc_desc_rings.sv",
    "rtl/rxc_egress.sv",
    "rtl/rxc_frame_buffer.sv",
    "rtl/rxc_ahb_slave.sv",
    "rtl/rxc_regs.sv",
    "rtl/rxc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 3.5556,
      "target_ns": 3.5556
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
      "model/rxc_model.sv",
      "tb/rxc_frames.sv",
      "tb/rxc_tb.sv"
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
  "spec": "doc/plan.rst",
  "model": [
    "model/*.sv"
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
      "constraints/flow.sdc"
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
