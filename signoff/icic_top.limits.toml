# icic_top: inter-carrier interference canceller, four carriers
kind = "block"
kit = "asap7"
cells = 56000                       # ceiling: twice the planned 28,000 of own logic

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# samples and packets from the equalizers
[[timing.port]]
name = ["eq*"]
modes = ["func"]
input_ns = [0.0, 0.285]

# results to the FEC demapper
[[timing.port]]
name = ["fec*"]
modes = ["func"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

# frozen die, 505.872 x 198.720 um
[[goal]]
figure = "die_area_um2"
max = 100528.0
