{
  "top": "tce",
  "files": [
    "build/rev2/src/rtl/tce_pkg.sv",
    "build/rev2/src/rtl/tce.sv",
    "build/rev2/src/rtl/tce_ingest.sv",
    "build/rev2/src/rtl/tce_accum.sv",
    "build/rev2/src/rtl/tce_ridge.sv",
    "build/rev2/src/rtl/tce_ridge_pack.sv",
    "build/rev2/src/rtl/tce_peak_queue.sv",
    "build/rev2/src/rtl/tce_tri.sv",
    "build/rev2/src/rtl/tce_tri_entry.sv",
    "build/rev2/src/rtl/tce_tri_cell.sv",
    "build/rev2/src/rtl/tce_tri_fetch.sv",
    "build/rev2/src/rtl/tce_tri_ray.sv",
    "build/rev2/src/rtl/tce_tri_dot.sv",
    "build/rev2/src/rtl/tce_tri_recip.sv",
    "build/rev2/src/rtl/tce_tri_scale.sv",
    "build/rev2/src/rtl/tce_tri_output.sv",
    "build/rev2/src/rtl/tce_tri_delay.sv",
    "build/rev2/src/rtl/tce_mult.sv",
    "build/rev2/src/rtl/tce_axil.sv",
    "build/rev2/src/rtl/tce_cfg.sv",
    "build/rev2/src/rtl/tce_sram_bank.sv",
    "build/rev2/src/rtl/tce_sram_grid.sv",
    "build/rev2/src/rtl/tce_sram_pair.sv",
    "build/rev2/src/rtl/tce_clock_gate.sv",
    "build/rev2/src/rtl/tce_reset_sync.sv",
    "build/rev2/src/rtl/tce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "axil_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tce_tb",
    "files": ["tb/tce_tb_source.sv", "tb/tce_tb_sink.sv", "tb/tce_tb_axil.sv", "tb/tce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_min",
      "+test=dense",
      "+test=stripes",
      "+test=empty",
      "+test=framing",
      "+test=threshold",
      "+test=tables",
      "+test=queue",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tce_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tce_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
