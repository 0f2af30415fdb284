{
  "top": "sardoal_cdp",
  "files": [
    "rtl/cdp_clock_gate.sv",
    "rtl/cdp_sync.sv",
    "rtl/cdp_reset_sync.sv",
    "rtl/cdp_sram_2p256x32.sv",
    "rtl/cdp_sram_1p256x64.sv",
    "rtl/cdp_sram_1p256x16.sv",
    "rtl/cdp_lane.sv",
    "rtl/cdp_matrix.sv",
    "rtl/cdp_validate.sv",
    "rtl/cdp_single_buf.sv",
    "rtl/cdp_merge.sv",
    "rtl/cdp_pair_queue.sv",
    "rtl/cdp_pair_buf.sv",
    "rtl/cdp_hist.sv",
    "rtl/cdp_regs.sv",
    "rtl/cdp_apb.sv",
    "rtl/sardoal_cdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    }
  ],
  "bench": {
    "top": "tb_sardoal_cdp",
    "files": [
      "views/sige_sampler/sige_sampler.sv",
      "tb/cdp_model_pkg.sv",
      "tb/tb_sardoal_cdp.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain+trim",
      "+test=burst+pair_burst",
      "+test=overload",
      "+test=multiple+frame_burst+reject_burst",
      "+test=disable+reenable",
      "+test=order",
      "+test=resets",
      "+test=registers",
      "+test=histogram+hist_access",
      "+test=backpressure",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cdp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sardoal_cdp.sdc"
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
