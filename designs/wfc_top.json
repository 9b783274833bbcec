{
  "top": "wfc_top",
  "files": [
    "rtl/wfc_pkg.sv",
    "rtl/ihp/wfc_ram_cal.sv",
    "rtl/ihp/wfc_ram_obuf.sv",
    "rtl/ihp/wfc_cg.sv",
    "rtl/ihp/wfc_sync.sv",
    "rtl/wfc_qin.sv",
    "rtl/wfc_calib.sv",
    "rtl/wfc_peak.sv",
    "rtl/wfc_fit.sv",
    "rtl/wfc_pred.sv",
    "rtl/wfc_coder.sv",
    "rtl/wfc_pack.sv",
    "rtl/wfc_qout.sv",
    "rtl/wfc_qctl.sv",
    "rtl/wfc_qload.sv",
    "rtl/wfc_quad.sv",
    "rtl/wfc_rstsync.sv",
    "rtl/wfc_evctl.sv",
    "rtl/wfc_slice.sv",
    "rtl/wfc_asm.sv",
    "rtl/wfc_obuf.sv",
    "rtl/wfc_axis.sv",
    "rtl/wfc_apb.sv",
    "rtl/wfc_ldpath.sv",
    "rtl/wfc_trig_stage.sv",
    "rtl/wfc_trig.sv",
    "rtl/wfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "wfc_tb",
    "files": [
      "tb/wfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "plusargs": [
      "+test=workload",
      "+test=stall_gaps",
      "+test=roi_lengths",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=load_mode",
      "+test=truncation",
      "+test=calibration",
      "+test=timeout",
      "+test=random",
      "+test=late_pulse",
      "+test=late_early"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "wfc_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wfc_top.sdc"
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
