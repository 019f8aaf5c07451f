{
  "top": "ppm_channel",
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
    "build/grade133fix/src/rtl/ppm_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppm_channel_tb",
    "files": [
      "build/grade133fix/src/model/ppm_model.sv",
      "build/grade133fix/src/tb/ppm_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=gate",
      "+test=queue",
      "+test=fit",
      "+test=clear",
      "+test=reset",
      "+test=counts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade133fix/src/model/ppm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ppm_channel_133fix/config.mk",
    "sdc": [
      "constraints/ppm_channel_133fix_func.sdc"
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
