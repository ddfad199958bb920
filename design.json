{
  "top": "hdbtrx_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_code.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/link_rx.sv",
    "rtl/unpacker.sv",
    "rtl/chroma_resampler.sv",
    "rtl/horizontal_filter.sv",
    "rtl/color_converter.sv",
    "rtl/fifo_write_side.sv",
    "rtl/fifo_read_side.sv",
    "rtl/elastic_fifo.sv",
    "rtl/raster_gen.sv",
    "rtl/pixel_counter.sv",
    "rtl/dpll.sv",
    "rtl/synth_port.sv",
    "rtl/spi_target.sv",
    "rtl/regfile.sv",
    "rtl/backchannel.sv",
    "rtl/march_sequencer.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/scan_out_mux.sv",
    "rtl/hdbtrx_core.sv",
    "rtl/hdbtrx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "phy_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pix_clk_in",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "hdbtrx_tb",
    "files": [
      "tb/hdbtrx_tb_pkg.sv",
      "tb/hdbtrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=p720_422",
      "+test=i1080_rgb",
      "+test=ycc444",
      "+test=p1080_rgb",
      "+test=errors_420",
      "+test=framing_422",
      "+test=registers",
      "+test=mbist",
      "+test=dpll",
      "+test=resets",
      "+test=spi_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdbtrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}