kind = "block"
kit = "asap7"
cells = 92000  # twice the estimate of 46,000

[limits]
ir_drop_pct = 0.5  # slice share of the 3% drop budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# macro power for analysis
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "bench_results_per_kcycle"
min = 875

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
# outline at 62% starting utilization, fixed at RTL freeze
figure = "die_area_um2"
max = 18600
