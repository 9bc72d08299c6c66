{
  "top": "akeley_asrc",
  "files": [
    "rtl/asrc_pkg.sv",
    "rtl/asrc_sync.sv",
    "rtl/asrc_reset_sync.sv",
    "rtl/asrc_clock_mux.sv",
    "rtl/asrc_clock_gate.sv",
    "rtl/asrc_sram.sv",
    "rtl/asrc_timebase.sv",
    "rtl/asrc_phase_det.sv",
    "rtl/asrc_loop_divider.sv",
    "rtl/asrc_loop_multiplier.sv",
    "rtl/asrc_loop.sv",
    "rtl/asrc_rx.sv",
    "rtl/asrc_sched.sv",
    "rtl/asrc_coef.sv",
    "rtl/asrc_lane.sv",
    "rtl/asrc_outbuf.sv",
    "rtl/asrc_tx.sv",
    "rtl/asrc_spi.sv",
    "rtl/asrc_regs.sv",
    "rtl/asrc_core.sv",
    "rtl/akeley_asrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "in0_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "in1_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "in2_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "in3_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "house_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "akeley_asrc_tb",
    "files": [
      "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/akeley_asrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +preload",
      "+test=bwswitch +vectors=bwswitch,coef_after_run,rxreset_late,rxreset_reclass,rxreset_wait +preload",
      "+test=ratemix +vectors=ratemix,ratemix_house192,ratemix_house96,decimate_house96,decimate_house48,reclass_shrink +preload",
      "+test=workload_dec +vectors=workload_dec96,workload_dec44,late_result +preload",
      "+test=r6 +vectors=mute,rxreset,rxreset_mid,rxreset_dec96,decimated_wrap,reclass,r6,context_ahead,coef_passes +preload",
      "+test=registers",
      "+test=resets +box_filter",
      "+test=sweep_receiver +box_filter",
      "+test=sweep_output +box_filter",
      "+test=clocks +box_filter",
      "+test=mute +box_filter",
      "+test=overrun +box_filter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/akeley_asrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
