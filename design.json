{
  "top": "oystercatcher",
  "files": [
    "rtl/oc_pkg.sv",
    "rtl/oc_sync.sv",
    "rtl/oc_reset_sync.sv",
    "rtl/oc_clock_gate.sv",
    "rtl/oc_clock_mux.sv",
    "rtl/oc_clock_buf.sv",
    "rtl/oc_scan_mux.sv",
    "rtl/oc_video_delay.sv",
    "rtl/oc_sram_sp.sv",
    "rtl/oc_sram_2p.sv",
    "rtl/oc_rx_capture.sv",
    "rtl/oc_async_fifo.sv",
    "rtl/oc_rx_filter.sv",
    "rtl/oc_window.sv",
    "rtl/oc_merge.sv",
    "rtl/oc_depacketizer.sv",
    "rtl/oc_line_buffer.sv",
    "rtl/oc_raster.sv",
    "rtl/oc_spi_slave.sv",
    "rtl/oc_regs.sv",
    "rtl/oc_core.sv",
    "rtl/oystercatcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "rxa_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rxb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pix_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oystercatcher_tb",
    "files": [
      "tb/oystercatcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=sequence",
      "+test=errors",
      "+test=video_reset",
      "+test=frame_pulse",
      "+test=spi",
      "+test=spi_overlap",
      "+test=resets",
      "+test=row_split",
      "+test=burst",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oystercatcher_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
