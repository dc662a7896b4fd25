kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "*"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline of release 1.0 (52% utilization at an aspect of 2.5:1), kept by the grade
[[goal]]
figure = "die_area_um2"
max = 6600
