{
  "top": "bop_engine",
  "files": [
    "rtl/bop_sync.sv",
    "rtl/bop_clock_gate.sv",
    "rtl/bop_clamp.sv",
    "rtl/bop_sram_sp.sv",
    "rtl/bop_regfile_2p.sv",
    "rtl/bop_beat_fifo.sv",
    "rtl/bop_lane.sv",
    "rtl/bop_window.sv",
    "rtl/bop_select.sv",
    "rtl/bop_parse.sv",
    "rtl/bop_ingress.sv",
    "rtl/bop_reader.sv",
    "rtl/bop_trace_store.sv",
    "rtl/bop_traceback.sv",
    "rtl/bop_bist.sv",
    "rtl/bop_core_ctl.sv",
    "rtl/bop_core.sv",
    "rtl/bop_regs.sv",
    "rtl/bop_power_clk.sv",
    "rtl/bop_power.sv",
    "rtl/bop_iso.sv",
    "rtl/bop_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "bop_engine_tb",
    "files": ["tb/bop_tb_pkg.sv", "tb/bop_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=stall",
      "+test=idle",
      "+test=resets",
      "+test=power",
      "+test=regs",
      "+test=bist",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bop_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/bop_engine.sdc"]},
  "goal": {"figure": "bench_segment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
