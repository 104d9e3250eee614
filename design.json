{
  "top": "wmsp_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/sequencer.sv",
    "rtl/adc_rx.sv",
    "rtl/calib.sv",
    "rtl/out_tx.sv",
    "rtl/labeler_opcount.sv",
    "rtl/labeler_map.sv",
    "rtl/labeler_free.sv",
    "rtl/labeler.sv",
    "rtl/features.sv",
    "rtl/closer.sv",
    "rtl/wmsp_core.sv",
    "rtl/wmsp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wmsp_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_spi.sv",
      "tb/tb_adc.sv",
      "tb/tb_port.sv",
      "tb/tb_checker.sv",
      "tb/tb_sequencer_check.sv",
      "tb/tb_hold_check.sv",
      "tb/wmsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge_free",
      "+test=thin",
      "+test=slug",
      "+test=worst_row",
      "+test=exhaustion",
      "+test=row_errors",
      "+test=resets",
      "+test=reset_sweep",
      "+test=bist",
      "+test=pause",
      "+test=overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
