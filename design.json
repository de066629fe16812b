{
  "top": "ouse_hrc",
  "files": [
    "rtl/hrc_pkg.sv",
    "rtl/hrc_sync.sv",
    "rtl/hrc_reset_sync.sv",
    "rtl/hrc_clock_gate.sv",
    "rtl/hrc_sram_512x64.sv",
    "rtl/hrc_ingress.sv",
    "rtl/hrc_cdc_fifo.sv",
    "rtl/hrc_config.sv",
    "rtl/hrc_control.sv",
    "rtl/hrc_clip.sv",
    "rtl/hrc_linebuf.sv",
    "rtl/hrc_window.sv",
    "rtl/hrc_search.sv",
    "rtl/hrc_weight.sv",
    "rtl/hrc_propagate.sv",
    "rtl/hrc_reconstruct.sv",
    "rtl/hrc_egress.sv",
    "rtl/ouse_hrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ouse_hrc_tb",
    "files": [
      "tb/hrc_tb_driver.sv",
      "tb/hrc_tb_monitor.sv",
      "tb/ouse_hrc_tb.sv",
      "tb/hrc_tb_sram_schedule.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_tails"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +rx_ns=10 +row_blank=32 +frame_blank=320 +busy",
      "+test=throughput +rx_at_pix +row_blank=0 +frame_blank=0 +ppc",
      "+test=idle +rx_ns=10 +row_blank=32 +frame_blank=320 +idle_ns=20000",
      "+test=reset_rx +rx_ns=10 +row_blank=24 +frame_blank=200",
      "+test=reset_pix +rx_ns=10 +row_blank=24 +frame_blank=200",
      "+test=configuration +rx_ns=10 +row_blank=16 +frame_blank=100",
      "+test=edges +rx_ns=10 +row_blank=8 +frame_blank=0",
      "+test=review +rx_ns=10 +row_blank=16 +frame_blank=40",
      "+test=idle +rx_ns=10 +row_blank=32 +frame_blank=320 +test_mode",
      "+test=latency +rx_ns=10 +row_blank=27 +frame_blank=3300 +rx_sweep=24 +added_cycles=0",
      "+test=pace +rx_at_pix +row_blank=0 +frame_blank=0",
      "+test=tails +rx_at_pix +row_blank=0 +frame_blank=0 +cases=tests/cases_tails/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hrc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ouse_hrc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
