{
  "top": "ledge_band",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/band_adder.sv",
    "rtl/band_round_robin.sv",
    "rtl/band_cfg.sv",
    "rtl/band_in.sv",
    "rtl/rasterizer.sv",
    "rtl/bitmap.sv",
    "rtl/beam.sv",
    "rtl/band_sweep.sv",
    "rtl/gather.sv",
    "rtl/band_mbist.sv",
    "rtl/ledge_band.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/ledge_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": []},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
