{
  "top": "wfc_quad",
  "files": [
    "rtl/wfc_pkg.sv",
    "rtl/ihp/wfc_ram_cal.sv",
    "rtl/ihp/wfc_cg.sv",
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
    "rtl/wfc_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wfc_quad_tb",
    "files": [
      "tb/wfc_quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/quad"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=truncation",
      "+test=timeout",
      "+test=loads",
      "+test=reset",
      "+test=calibration",
      "+test=coder",
      "+test=random",
      "+test=queue_cut",
      "+test=feature_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wfc_quad.sdc"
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
