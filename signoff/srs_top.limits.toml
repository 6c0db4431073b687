kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "disp*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_invocations_per_cycle"
min = 15.9

[[goal]]
figure = "die_area_um2"
max = 128600

[[goal]]
figure = "bench_accept_rate_slice0"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice1"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice2"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice3"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice4"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice5"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice6"
min = 0.97

[[goal]]
figure = "bench_accept_rate_slice7"
min = 0.97
