include = "signoff/ffe_half.limits.toml"
design = "build/lp/src/designs/ffe_half_lp.json"

[files]
synth = "build/ffe_half_lp/synth.v"
def = "build/ffe_half_lp/final.def"
gds = "build/ffe_half_lp/final.gds"

# release 1.1's routed partition (release 1.0's, which release 1.1 reuses), into whose place the
# revision drops
[frozen]
start = "build/ffe_half/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.1's partition drew 8.51 mW on its own workload. The revision's budget of 8.0 mW (6%
# less) leaves room for the top's own cells and the SRAM gates within the top's target, which
# counts the partition eight times.
[[goal]]
figure = "power_mw"
max = 8.0

# core_clk's func period in ps, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/ffe_half.sdc"]
vars = { CORE_PERIOD_PS = "903" }

[[mode]]
name = "shift"
sdc = ["constraints/ffe_half.sdc"]
vars = { CORE_PERIOD_PS = "903" }

# forwarded bus, at the pins
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [0.045, -0.045]
against = "pin"
load_ff = 4

[[timing.port]]
name = "fwd_clk"
modes = ["func", "shift"]
load_ff = 4

[[timing.port]]
name = "dac_data*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

# corridor inputs, launched by the top's corridor registers
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"
