{
  "top": "npd_top",
  "files": [
    "rtl/npd_bcast.sv",
    "rtl/npd_sync.sv",
    "rtl/npd_cfg_xfer.sv",
    "rtl/npd_result.sv",
    "rtl/npd_collect.sv",
    "rtl/npd_clkgate.sv",
    "rtl/npd_derotate.sv",
    "rtl/npd_fold.sv",
    "rtl/npd_peak.sv",
    "rtl/npd_sine_rom.sv",
    "rtl/npd_sincos.sv",
    "rtl/npd_phase.sv",
    "rtl/npd_sram_2p.sv",
    "rtl/npd_lane.sv",
    "rtl/npd_res_arb.sv",
    "rtl/npd_corr.sv",
    "rtl/npd_hop.sv",
    "rtl/npd_pll_ctl.sv",
    "rtl/npd_reg_port.sv",
    "rtl/npd_regfile.sv",
    "rtl/npd_rst_sync.sv",
    "rtl/npd_reset_ctl.sv",
    "rtl/npd_counter.sv",
    "rtl/npd_rpt_queue.sv",
    "rtl/npd_seq.sv",
    "rtl/npd_stat_xfer.sv",
    "rtl/npd_sram_1p.sv",
    "rtl/npd_tbuf.sv",
    "rtl/npd_tone_in.sv",
    "rtl/pll_122m88.sv",
    "rtl/npd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "test_clk",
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
    "top": "npd_tb",
    "files": [
      "tb/npd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=overflow",
      "+test=soft_reset",
      "+test=lock_loss",
      "+test=chip_reset",
      "+test=fullscale",
      "+test=antenna0:silent:commit:lost_cut:lost_drop",
      "+test=ready_random",
      "+test=scale128",
      "+test=pll_interlock:pll_disable:pll_disable_lock_loss:revision",
      "+test=lock_dips +lock_dips=48"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/npd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "pll_122m88",
    "npd_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/npd_top/config.mk",
    "sdc": [
      "constraints/npd_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
