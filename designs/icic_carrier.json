{
  "top": "icic_carrier",
  "files": [
    "rtl/icic_pkg.sv",
    "rtl/icic_sram_64x64.sv",
    "rtl/icic_clock_gate.sv",
    "rtl/icic_carrier*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "icic_carrier_tb",
    "files": ["tb/icic_tb_pkg.sv", "tb/icic_carrier_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=config +seed=3",
      "+test=preload +seed=4",
      "+test=edge +side=west +seed=5",
      "+test=edge +side=east +seed=6",
      "+test=reset +seed=7",
      "+test=random_start +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=random +seed=9",
      "+test=random +seed=10 +drop=150"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/icic_tb_pkg.sv",
  "macros": [{"name": "fakeregfile_64x64", "model": "models/fakeregfile_64x64.sv"}],
  "platform": "asap7",
  "flow": {"config": "flow/carrier/carrier.mk", "sdc": ["constraints/icic_carrier_flow.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": 12},
  "lineage": {"kind": "own", "documents": []}
}
