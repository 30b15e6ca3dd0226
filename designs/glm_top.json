{
  "top": "glm_top",
  "files": [
    "rtl/glm_pkg.sv",
    "rtl/glm_clock_gate.sv",
    "rtl/glm_hist_ram.sv",
    "rtl/glm_lut_ram.sv",
    "rtl/glm_hist_fill.sv",
    "rtl/glm_hist_scan.sv",
    "rtl/glm_curve_fit.sv",
    "rtl/glm_lut_bank.sv",
    "rtl/glm_apply.sv",
    "rtl/glm_mbist.sv",
    "rtl/glm_lane.sv",
    "rtl/glm_reset_sync.sv",
    "rtl/glm_config.sv",
    "rtl/glm_stream_in.sv",
    "rtl/glm_curve_collect.sv",
    "rtl/glm_lut_expand.sv",
    "rtl/glm_stream_out.sv",
    "rtl/glm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "glm_tb",
    "files": [
      "tb/glm_tb_model.sv",
      "tb/glm_tb_reference.sv",
      "tb/glm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=frames_low",
      "+test=frames_high",
      "+test=reset",
      "+test=config",
      "+test=framing",
      "+test=fit",
      "+test=bubbles +seed=3",
      "+test=pause",
      "+test=unpaired",
      "+test=late"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/glm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "glm_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/glm_top/config.mk",
    "sdc": [
      "constraints/glm_top.sdc"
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