kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.18, fakeregfile_128x64 = 1.06, fakeram7_64x28 = 0.53 }

[timing]
max_delay_ns = 0.85

[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.0, 0.0]

[[timing.clock]]
name = "fwd_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.0, 0.0]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "dac*_data*"
modes = ["func"]
output_ns = [0.045, -0.045]
against = "pin"
load_ff = 4

[[timing.port]]
name = "fwd_clk*"
modes = ["func", "shift"]
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.4, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dac*_data*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 96

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline of release 1.0 (the L-shaped die's bounding box, 461.592 x 281.880 um), kept by the grade
[[goal]]
figure = "die_area_um2"
max = 130200
