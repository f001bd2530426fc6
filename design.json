{
  "top": "spr",
  "files": [
    "rtl/spr_sync.sv",
    "rtl/spr_reset_sync.sv",
    "rtl/spr_clock_gate.sv",
    "rtl/spr_sram.sv",
    "rtl/spr_stream.sv",
    "rtl/spr_linebuf.sv",
    "rtl/spr_degamma.sv",
    "rtl/spr_window.sv",
    "rtl/spr_resample.sv",
    "rtl/spr_sharpen.sv",
    "rtl/spr_engamma.sv",
    "rtl/spr_output.sv",
    "rtl/spr_regport.sv",
    "rtl/spr_settings.sv",
    "rtl/spr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "cfg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "pclk_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spr_tb",
    "files": ["tb/spr_ref_pkg.sv", "tb/spr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_rate",
      "+test=idle",
      "+test=settings",
      "+test=regport",
      "+test=resets",
      "+test=widths",
      "+test=edges",
      "+test=errors",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spr_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/spr_func.sdc"]
  },
  "goal": {"figure": "synth_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
