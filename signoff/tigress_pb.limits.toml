# Tigress-PB sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                     # static drop on each rail

[timing]
max_delay_ns = 0.941                  # bound on every crossing and asynchronous input

# Clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk_line_hi"]
modes = ["func400", "func100", "shift"]
period_ns = 0.94118                   # 1.0625 GHz, lane rate / 50
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["clk_line_lo"]
modes = ["func400", "func100", "shift"]
period_ns = 1.55152                   # 644.53125 MHz, lane rate / 40
uncertainty_ns = [0.008, 0.04655]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func400", "func100", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Any other clock is held to the 400G period
[[timing.clock]]
name = ["*"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

# Ports: drivers and loads, then budgets by interface
[[timing.port]]
name = ["clk_line_hi", "clk_line_lo", "apb_pclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["s_axis_*"]
modes = ["func400", "func100"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func400", "func100"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["stg_*"]
modes = ["func400", "func100"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# APB, scan and, in shift mode, every port: 40% of a 10 ns clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram7_256x32 = 3.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# Throughput and release latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_in_cells_per_cycle"
min = 0.999

[[goal]]
figure = "bench_out_cells_per_cycle"
min = 0.999

[[goal]]
figure = "bench_max_release_cycles"
max = 10

[[goal]]
figure = "bench_max_release_jitter_cycles"
max = 0                               # the release latency is fixed

# Outline, frozen with the RTL: die 301.056 um x 294.300 um
[[goal]]
figure = "die_area_um2"
max = 88700.0

[[goal]]
figure = "die_width_um"
min = 301.055
max = 301.057

[[goal]]
figure = "die_height_um"
min = 294.299
max = 294.301
