# Resource-element demapper, flat block, ASAP7.
kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells: a ceiling, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Assumed macro power for the drop analysis.
[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.0

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fft_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.060]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fft_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PORT BUDGETS, FUNCTIONAL MODE
# An interface's figure holds in both directions, so each ready input gets its lane's output figure.
[[timing.port]]
name = ["fft_valid", "fft_first", "fft_carrier*", "fft_symbol*", "fft_data*"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["cfg_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["pdcch_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["pdsch_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.51]

# PORT BUDGETS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
# Printed by the workload run as 'FIGURE gather_re_per_cycle N' over one full-load occasion.
[[goal]]
figure = "bench_gather_re_per_cycle"
min = 3.0

# OUTLINE
# The die of a 1.6:1 rectangle whose core holds the placed design at RTL freeze at 52% utilization:
# core 279.936 x 174.960 um, die at most 286.848 x 179.280 um.
[[goal]]
figure = "die_area_um2"
max = 51430
