{
  "top": "vsc_top",
  "files": [
    "rtl/common/vsc_pkg.sv",
    "rtl/common/vsc_fifo.sv",
    "rtl/common/vsc_sync.sv",
    "rtl/common/vsc_reset_sync.sv",
    "rtl/common/vsc_clock_gate.sv",
    "rtl/common/vsc_sram_1p512x64.sv",
    "rtl/common/vsc_sram_1p256x32.sv",
    "rtl/common/vsc_sram_2p512x32.sv",
    "rtl/pipe/vsc_work.sv",
    "rtl/pipe/vsc_cache.sv",
    "rtl/pipe/vsc_raster.sv",
    "rtl/pipe/vsc_texaddr.sv",
    "rtl/pipe/vsc_fetchq.sv",
    "rtl/pipe/vsc_banksched.sv",
    "rtl/pipe/vsc_voxsel.sv",
    "rtl/pipe/vsc_filter.sv",
    "rtl/pipe/vsc_classify.sv",
    "rtl/pipe/vsc_blend.sv",
    "rtl/pipe/vsc_tiledrain.sv",
    "rtl/pipe/vsc_pipe.sv",
    "rtl/top/vsc_cmd.sv",
    "rtl/top/vsc_walk.sv",
    "rtl/top/vsc_setup.sv",
    "rtl/top/vsc_fetch.sv",
    "rtl/top/vsc_drain.sv",
    "rtl/top/vsc_link_send.sv",
    "rtl/top/vsc_apb.sv",
    "rtl/top/vsc_regs.sv",
    "rtl/top/vsc_tap.sv",
    "rtl/top/vsc_mbist.sv",
    "rtl/top/vsc_state_sync.sv",
    "rtl/top/vsc_clkrst.sv",
    "rtl/top/vsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsc_tb",
    "files": [
      "tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random0",
      "+test=random1",
      "+test=random2",
      "+test=random3",
      "+test=faces",
      "+test=brick_only",
      "+test=volume_swap",
      "+test=resets",
      "+test=mbist +fault_macro=4 +fault_bit=50",
      "+test=review",
      "+test=fills"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "vsc_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsc_top/config.mk",
    "sdc": [
      "flow/sdc/vsc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
