{
  "top": "gerda_imd",
  "files": [
    "rtl/imd_ahb.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_ctrl.sv",
    "rtl/imd_ctx_next.sv",
    "rtl/imd_decide.sv",
    "rtl/imd_decide_cost.sv",
    "rtl/imd_decide_ctx_init.sv",
    "rtl/imd_decide_nbr.sv",
    "rtl/imd_decide_path.sv",
    "rtl/imd_decide_pricer.sv",
    "rtl/imd_decide_trans.sv",
    "rtl/imd_fdct4.sv",
    "rtl/imd_fdct8.sv",
    "rtl/imd_fwd.sv",
    "rtl/imd_idct4.sv",
    "rtl/imd_idct8.sv",
    "rtl/imd_out.sv",
    "rtl/imd_pred.sv",
    "rtl/imd_pred_pixel.sv",
    "rtl/imd_quant_scale.sv",
    "rtl/imd_recon.sv",
    "rtl/imd_recon_slice.sv",
    "rtl/imd_regs.sv",
    "rtl/imd_reset_stage.sv",
    "rtl/imd_reset_sync.sv",
    "rtl/imd_scan_map.sv",
    "rtl/imd_sram_256x32.sv",
    "rtl/imd_sram_256x64.sv",
    "rtl/imd_sram_64x64.sv",
    "rtl/imd_src.sv",
    "rtl/imd_sync.sv",
    "rtl/imd_trellis.sv",
    "rtl/imd_trellis_flags.sv",
    "rtl/imd_trellis_lane.sv",
    "rtl/imd_trellis_map8.sv",
    "rtl/imd_trellis_min.sv",
    "rtl/imd_trellis_run_end.sv",
    "rtl/imd_trellis_suffix.sv",
    "rtl/imd_trellis_table.sv",
    "rtl/gerda_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.25,
      "target_ns": 7.25
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gerda_imd_tb",
    "files": [
      "tb/gerda_imd_tb_pkg.sv",
      "tb/gerda_imd_tb_source.sv",
      "tb/gerda_imd_tb_sink.sv",
      "tb/gerda_imd_tb_ahb.sv",
      "tb/gerda_imd_tb_checks.sv",
      "tb/gerda_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=config",
      "+test=model +case=r1",
      "+test=model +case=r2",
      "+test=model +case=r3",
      "+test=model +case=r5",
      "+test=model +case=r10",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gerda_imd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}