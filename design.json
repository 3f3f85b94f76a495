{
  "top": "ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_root.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x21.sv",
    "rtl/regfile_64x64.sv",
    "rtl/stride_predictor.sv",
    "rtl/core_port.sv",
    "rtl/lookup_arbiter.sv",
    "rtl/walk_table.sv",
    "rtl/context_table.sv",
    "rtl/walk_cache.sv",
    "rtl/walk_sequencer.sv",
    "rtl/leaf_registers.sv",
    "rtl/line_buffer.sv",
    "rtl/l2_port.sv",
    "rtl/inval_port.sv",
    "rtl/csr_slave.sv",
    "rtl/event_counters.sv",
    "rtl/ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_csr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ptw_tb",
    "files": ["tb/ptw_model.sv", "tb/ptw_env.sv", "tb/ptw_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
      "+test=tlbi_race",
      "+test=tlbi_pipeline",
      "+test=reset,reset_ready",
      "+test=directed",
      "+test=tables,counter_bursts",
      "+test=leaf",
      "+test=joins",
      "+test=survivors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ptw_model.sv",
  "macros": [
    {"name": "fakeram_256x64", "model": "sim/macros/fakeram_256x64.sv"},
    {"name": "fakeram7_128x64", "model": "sim/macros/fakeram7_128x64.sv"},
    {"name": "fakeregfile_64x64", "model": "sim/macros/fakeregfile_64x64.sv"},
    {"name": "fakeram7_64x256", "model": "sim/macros/fakeram7_64x256.sv"},
    {"name": "fakeram7_64x21", "model": "sim/macros/fakeram7_64x21.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ptw_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
