kind = "block"
kit = "asap7"
cells = 56000  # twice the estimate of 28,000

[limits]
ir_drop_pct = 2.5  # top share of the 3% drop budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "west*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "east*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.327]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_results_per_kcycle"
min = 875

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 5000

[[goal]]
# six slice outlines, channels of at most 12 um and the band, fixed at RTL freeze
figure = "die_area_um2"
max = 143800
