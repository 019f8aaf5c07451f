{
  "top": "cygnus_ppm",
  "files": [
    "build/grade133fix/src/rtl/ppm_sync.v",
    "build/grade133fix/src/rtl/ppm_clock_gate.v",
    "build/grade133fix/src/rtl/ppm_sram_2p_512x32.v",
    "build/grade133fix/src/rtl/ppm_sram_1p_256x32.v",
    "build/grade133fix/src/rtl/ppm_fir.v",
    "build/grade133fix/src/rtl/ppm_db_convert.v",
    "build/grade133fix/src/rtl/ppm_ccdf.v",
    "build/grade133fix/src/rtl/ppm_pulse_detect.v",
    "build/grade133fix/src/rtl/ppm_fit_queue.v",
    "build/grade133fix/src/rtl/ppm_fit_engine.v",
    "build/grade133fix/src/rtl/ppm_pulse_hist.v",
    "build/grade133fix/src/rtl/ppm_channel_regs.v",
    "build/grade133fix/src/rtl/ppm_channel.v",
    "build/grade133fix/src/rtl/ppm_reset_sync.v",
    "build/grade133fix/src/rtl/ppm_sram_1p_512x64.v",
    "build/grade133fix/src/rtl/ppm_reset_ctrl.v",
    "build/grade133fix/src/rtl/ppm_apb_bridge.v",
    "build/grade133fix/src/rtl/ppm_apb_receiver.v",
    "build/grade133fix/src/rtl/ppm_top_regs.v",
    "build/grade133fix/src/rtl/ppm_gate_gen.v",
    "build/grade133fix/src/rtl/ppm_sample_path.v",
    "build/grade133fix/src/rtl/ppm_pulse_capture.v",
    "build/grade133fix/src/rtl/ppm_desc_merge.v",
    "build/grade133fix/src/rtl/ppm_desc_fifo.v",
    "build/grade133fix/src/rtl/cygnus_ppm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
    "top": "cygnus_ppm_tb",
    "files": [
      "build/grade133fix/src/model/ppm_model.sv",
      "build/grade133fix/src/tb/cygnus_ppm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ccdf",
      "+test=review",
      "+test=gate",
      "+test=registers",
      "+test=lengths",
      "+test=holdoff",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_both",
      "+test=reset_test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade133fix/src/model/ppm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ppm_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cygnus_ppm_133fix/config.mk",
    "sdc": [
      "constraints/cygnus_ppm_133fix_func.sdc"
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
