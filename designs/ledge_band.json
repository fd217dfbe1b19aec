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
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ledge_rip_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sync_reset.sv",
      "rtl/sram_512x32.sv",
      "rtl/axis_in.sv",
      "rtl/expander.sv",
      "rtl/band_clip.sv",
      "rtl/sweep_ctrl.sv",
      "rtl/core_regs.sv",
      "rtl/ahb_regs.sv",
      "rtl/jtag_tap.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/ledge_rip.sv",
      "tb/ledge_tb_pkg.sv",
      "tb/axis_source.sv",
      "tb/ahb_master.sv",
      "tb/jtag_master.sv",
      "tb/print_checker.sv",
      "tb/ledge_rip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=clip",
      "+test=order",
      "+test=swap",
      "+test=credits",
      "+test=sos",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_jtag",
      "+test=mbist",
      "+test=ahb"
    ],
    "instance": "dut.u_band0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ledge_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ledge_band/settings.tcl",
    "sdc": [
      "constraints/ledge_band.func.sdc"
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
