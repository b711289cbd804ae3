# icic_carrier: one carrier partition of the inter-carrier interference canceller
kind = "block"
kit = "asap7"
cells = 136000                      # ceiling: twice the planned 68,000

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# cancellation latency, sample_data to result_soft, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 13.0

# frozen partition outline, 114.048 x 178.740 um
[[goal]]
figure = "die_area_um2"
max = 20386.0
