# indore_vfe_1200_mem64: sign-off limits of the memory derivative at the 1.2 GHz speed grade
kind = "block"
kit = "asap7"
cells = 88000                       # twice the corrected size of about 44,000 placed cells at four columns

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.833                # clock-domain crossings and the asynchronous core reset

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift mode, both clocks from the tester
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets, functional mode, each interface both ways; the two streams keep
# their share of the period (420 and 375 ps at 0.938 ns)
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk_core", "rst_core_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# Scan shift mode, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specified macro powers at 1.066 GHz, scaled to 1.2 GHz, with each bank's
# power split between its two 256x64 halves
macro_mw.fakeram_256x64 = 2.25
macro_mw.fakeregfile_128x64 = 2.25

# Throughput and pass 2 latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_tile_cycles"
max = 21600

[[goal]]
figure = "bench_max_pass2_latency_cycles"
max = 18

[[goal]]
figure = "pass2_latency_spread"
value = "bench_max_pass2_latency_cycles - bench_min_pass2_latency_cycles"
max = 0

# Pass 2 latency of every kept point in a run: the bench prints the run's
# largest as pass2_latency_cycles and its smallest as pass2_latency_min_cycles
[[goal]]
figure = "pass2_latency_point_spread"
value = "bench_max_pass2_latency_cycles - bench_min_pass2_latency_min_cycles"
max = 0

# Outline fixed at RTL freeze: a 3:2 core at 54% starting utilization of the
# frozen netlist (184.032 x 123.120 um), die 188.352 x 127.440 um
[[goal]]
figure = "die_area_um2"
max = 24004
