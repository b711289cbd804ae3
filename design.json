{
  "top": "icic_top",
  "files": [
    "rtl/icic_pkg.sv",
    "rtl/icic_sram_64x64.sv",
    "rtl/icic_clock_gate.sv",
    "rtl/icic_clock_mux.sv",
    "rtl/icic_reset_sync.sv",
    "rtl/icic_carrier*.sv",
    "rtl/icic_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "icic_top_tb",
    "files": ["tb/icic_tb_pkg.sv", "tb/icic_top_model_pkg.sv", "tb/icic_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=overflow",
      "+test=events",
      "+test=packets",
      "+test=reset",
      "+test=start",
      "+test=realign",
      "+test=rearm",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/icic_top_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "icic_carrier"],
  "platform": "asap7",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/icic_top_flow.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
