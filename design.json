{
  "top": "tnr",
  "files": [
    "rtl/tnr.v",
    "rtl/tnr_regs.v",
    "rtl/tnr_seq.v",
    "rtl/tnr_cur.v",
    "rtl/tnr_fill.v",
    "rtl/tnr_extract.v",
    "rtl/tnr_search.v",
    "rtl/tnr_sad_lane.v",
    "rtl/tnr_frame_sad.v",
    "rtl/tnr_field.v",
    "rtl/tnr_median.v",
    "rtl/tnr_blend.v",
    "rtl/tnr_blend_lane.v",
    "rtl/tnr_out.v",
    "rtl/tnr_sram.v",
    "rtl/tnr_clock_gate.v",
    "rtl/tnr_sync.v",
    "rtl/tnr_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.24,
      "target_ns": 7.24
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=backpressure +seed=7",
      "+test=registers",
      "+test=core_reset_gap",
      "+test=core_reset_sof",
      "+test=cfg_reset",
      "+test=ties",
      "+test=vx_sweep",
      "+test=size_128x48",
      "+test=size_wmin",
      "+test=size_1280x32"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
