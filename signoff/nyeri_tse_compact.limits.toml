kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_mask_latency_cycles"
max = 318000

[[goal]]
figure = "bench_passthrough_cycles"
max = 3

[[goal]]
figure = "die_area_um2"
max = 40850

[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 2.5
fakeram_256x128 = 1.5
fakeram_256x64 = 1.0
