kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.2
fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_job_interval_cycles"
max = 13000

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 30000

[[goal]]
figure = "result_latency_spread_cycles"
value = "bench_max_result_latency_cycles - bench_min_result_latency_cycles + bench_max_result_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_passthrough_latency_cycles"
max = 3

# Outline at the RTL freeze: 281.340 x 140.670 um
[[goal]]
figure = "die_area_um2"
min = 39576
max = 39577
