{
  "top": "edpb_chip",
  "files": [
    "rtl/edpb_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_512x64.sv",
    "rtl/tmds_decoder.sv",
    "rtl/tmds_rx.sv",
    "rtl/pixel_fifo.sv",
    "rtl/crc16_48.sv",
    "rtl/line_crc.sv",
    "rtl/line_packer.sv",
    "rtl/line_write_queue.sv",
    "rtl/line_buffer.sv",
    "rtl/scrambler.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_gearbox.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane_tx.sv",
    "rtl/panel_timing.sv",
    "rtl/rate_monitor.sv",
    "rtl/sr_ctrl.sv",
    "rtl/spi_port.sv",
    "rtl/csr.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/edpb_phy.sv",
    "rtl/edpb_core.sv",
    "rtl/edpb_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "phy_refclk",
      "period_ns": 8.23,
      "target_ns": 8.23
    },
    {
      "port": "hdmi_clk_p",
      "period_ns": 6.06,
      "target_ns": 6.06
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edpb_tb",
    "files": [
      "tb/edpb_tb_pkg.sv",
      "tb/edpb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload4",
      "+test=workload2",
      "+test=selfrefresh",
      "+test=sourceloss",
      "+test=registers",
      "+test=bist",
      "+test=resets",
      "+test=reset_sweep",
      "+test=tmds",
      "+test=content",
      "+test=testmode",
      "+test=tall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/edpb_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "edpb_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_pixels_per_tmds_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}