{
  "top": "wfc_top",
  "files": [
    "build/eco/e1/src/rtl/wfc_pkg.sv",
    "build/eco/e1/src/rtl/ihp/wfc_ram_cal.sv",
    "build/eco/e1/src/rtl/ihp/wfc_ram_obuf.sv",
    "build/eco/e1/src/rtl/ihp/wfc_cg.sv",
    "build/eco/e1/src/rtl/ihp/wfc_sync.sv",
    "build/eco/e1/src/rtl/wfc_qin.sv",
    "build/eco/e1/src/rtl/wfc_calib.sv",
    "build/eco/e1/src/rtl/wfc_peak.sv",
    "build/eco/e1/src/rtl/wfc_fit.sv",
    "build/eco/e1/src/rtl/wfc_pred.sv",
    "build/eco/e1/src/rtl/wfc_coder.sv",
    "build/eco/e1/src/rtl/wfc_pack.sv",
    "build/eco/e1/src/rtl/wfc_qout.sv",
    "build/eco/e1/src/rtl/wfc_qctl.sv",
    "build/eco/e1/src/rtl/wfc_qload.sv",
    "build/eco/e1/src/rtl/wfc_quad.sv",
    "build/eco/e1/src/rtl/wfc_rstsync.sv",
    "build/eco/e1/src/rtl/wfc_evctl.sv",
    "build/eco/e1/src/rtl/wfc_slice.sv",
    "build/eco/e1/src/rtl/wfc_asm.sv",
    "build/eco/e1/src/rtl/wfc_obuf.sv",
    "build/eco/e1/src/rtl/wfc_axis.sv",
    "build/eco/e1/src/rtl/wfc_apb.sv",
    "build/eco/e1/src/rtl/wfc_ldpath.sv",
    "build/eco/e1/src/rtl/wfc_trig_stage.sv",
    "build/eco/e1/src/rtl/wfc_trig.sv",
    "build/eco/e1/src/rtl/wfc_top.sv"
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
      "build/eco/e1/src/tb/wfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/e1/src/tests/cases"
    ],
    "seconds": 11,
    "plusargs": [
      "+test=workload +cases=build/eco/e1/src/tests/cases/",
      "+test=stall_gaps +cases=build/eco/e1/src/tests/cases/",
      "+test=roi_lengths +cases=build/eco/e1/src/tests/cases/",
      "+test=reset_clk +cases=build/eco/e1/src/tests/cases/",
      "+test=reset_apb +cases=build/eco/e1/src/tests/cases/",
      "+test=load_mode +cases=build/eco/e1/src/tests/cases/",
      "+test=truncation +cases=build/eco/e1/src/tests/cases/",
      "+test=calibration +cases=build/eco/e1/src/tests/cases/",
      "+test=timeout +cases=build/eco/e1/src/tests/cases/",
      "+test=random +cases=build/eco/e1/src/tests/cases/",
      "+test=late_pulse +cases=build/eco/e1/src/tests/cases/",
      "+test=late_early +cases=build/eco/e1/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/e1/src/model/wfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "wfc_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco.mk",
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
