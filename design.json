{
  "top": "deskew_chip",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_inv.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_tie.sv",
    "rtl/revision.sv",
    "rtl/ddr_out_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/async_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/saturation_flag.sv",
    "rtl/regfile.sv",
    "rtl/pass_ctrl.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_ctrl.sv",
    "rtl/decimator.sv",
    "rtl/squarer.sv",
    "rtl/profile_acc.sv",
    "rtl/scorer.sv",
    "rtl/coef_table.sv",
    "rtl/shear_filter.sv",
    "rtl/shear_queue.sv",
    "rtl/hshear.sv",
    "rtl/vshear.sv",
    "rtl/deskew_core.sv",
    "rtl/deskew_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "li_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "deskew_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/soc_link.sv",
      "tb/deskew_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_spi",
      "+test=backpressure",
      "+test=spi",
      "+test=protocol",
      "+test=bist_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/deskew_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
