include = ["signoff/txffe_g112.limits.toml", "signoff/txffe_g112_power.toml"]
name = "txffe_g112_eco"
design = "build/eco_err/src/designs/txffe_g112_eco.json"
patience = 4

[files]
synth = "build/txffe_g112_eco/synth.v"
def = "build/txffe_g112_eco/final.def"
gds = "build/txffe_g112_eco/final.gds"

# the grade base's routed top, whose ports, pins, pin order and outline the top keeps
[frozen]
start = "build/txffe_g112/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# core_clk's func period and the register port's bound in ps, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/txffe.sdc"]
vars = { CORE_PERIOD_PS = "853", REG_PORT_BOUND_PS = "420" }

[[mode]]
name = "shift"
sdc = ["constraints/txffe.sdc"]
vars = { CORE_PERIOD_PS = "853", REG_PORT_BOUND_PS = "420" }

[timing]
depth_derates = "The partitions' views already carry the 5% derates in their arcs, since they are written from a derated session. A second 5% on an arc of about 340 ps would use 34 ps of the 45 ps window, so the u_half instances get no further derate at the top."

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "ffe_half"
lef = "build/ffe_half_g112/views/ffe_half.lef"
gds = "build/ffe_half_g112/final.gds"
lib = { slow = "build/ffe_half_g112/views/ffe_half_slow.lib", typical = "build/ffe_half_g112/views/ffe_half_typical.lib", fast = "build/ffe_half_g112/views/ffe_half_fast.lib" }
report = "build/signoff/ffe_half_g112/report.json"

# the register port's own testbench: core and front end resets around an acknowledged transfer
[[extra_bench]]
top = "reg_port_tb"
files = ["tests/reg_port/reg_port_tb.sv"]
plusargs = ["+test=core +core_ns=0.853 +errinsert", "+test=front +core_ns=0.853 +errinsert", "+test=keep +core_ns=0.853 +errinsert",
            "+test=core +reg_ns=2.5 +core_ns=0.853 +errinsert", "+test=front +reg_ns=2.5 +core_ns=0.853 +errinsert", "+test=keep +reg_ns=2.5 +core_ns=0.853 +errinsert"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"


# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "reg_rst_n"]
reason = "asynchronous reset ports, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap.arm", "u_cap.done", "u_reg_if.ack_level", "u_reg_if.req_level"]
reason = "capture arm and done levels and the register port's request and acknowledge levels, each through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_cap.srst_n_late", "u_rst_reg.u_sync.stage2", "u_rst_core.srst_n_late"]
reason = "the capture side's and the register front end's reset state, passed to the core, and the core's reset state, passed to the register front end, as levels through two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_we", "u_reg_if.hold_addr", "u_reg_if.hold_wdata"]
reason = "request fields held on reg_clk from before the request level rises until the acknowledge, copied into core registers only while the synchronized request is low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.rdata_hold"]
reason = "read data held on core_clk while the acknowledge level is high, taken on reg_clk under the synchronized acknowledge"
