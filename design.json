{
  "top": "jsf",
  "files": [
    "rtl/jsf_pkg.sv",
    "rtl/jsf_video_pkg.sv",
    "rtl/jsf.sv",
    "rtl/jsf_blend.sv",
    "rtl/jsf_cdc.sv",
    "rtl/jsf_codesched.sv",
    "rtl/jsf_codewin.sv",
    "rtl/jsf_ctrl.sv",
    "rtl/jsf_edge.sv",
    "rtl/jsf_fit.sv",
    "rtl/jsf_icg.sv",
    "rtl/jsf_in.sv",
    "rtl/jsf_lhc.sv",
    "rtl/jsf_out.sv",
    "rtl/jsf_pick.sv",
    "rtl/jsf_pixsched.sv",
    "rtl/jsf_pixwin.sv",
    "rtl/jsf_ring.sv",
    "rtl/jsf_rst_sync.sv",
    "rtl/jsf_sram.sv",
    "rtl/jsf_sync.sv",
    "rtl/jsf_trace.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jsf_tb",
    "files": [
      "model/jsf_model_pkg.sv",
      "tb/jsf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2 +line_period=65535",
      "+test=edges +seed=3",
      "+test=control +seed=4",
      "+test=framing +seed=5",
      "+test=ring +seed=6",
      "+test=bist +seed=7",
      "+test=resets +seed=8",
      "+test=crossing +seed=9",
      "+test=random +seed=11",
      "+test=narrow +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jsf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
