include = ["signoff/txffe.limits.toml", "signoff/txffe_lp_power.toml"]
design = "build/lp/src/designs/txffe_lp.json"
patience = 4

[files]
synth = "build/txffe_lp/synth.v"
def = "build/txffe_lp/final.def"
gds = "build/txffe_lp/final.gds"

# release 1.1's routed top (the ECO's), into whose place the revision drops
[frozen]
start = "build/txffe_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.1's top drew 171.0 mW on the locked workload: eight partitions at 8.51 mW (68.1), the
# fifteen SRAMs by their views (48.0), the fixed adders of the limits (38.5) and the top's own
# cells (16.4). The views charge every clock edge, so the SRAM gates take nearly all of their
# 48.0 mW in a workload that reads no SRAM; with the partition at 8.0 mW (64.0) and the top's own
# cells 10% lower (14.8) the total comes to about 118 mW, and 125 mW leaves 7 mW for the gates'
# own power and the SRAM reads of bring-up.
[[goal]]
figure = "power_mw"
max = 125.0

# core_clk's func period and the register port's bound in ps, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/txffe.sdc"]
vars = { CORE_PERIOD_PS = "903", REG_PORT_BOUND_PS = "450" }

[[mode]]
name = "shift"
sdc = ["constraints/txffe.sdc"]
vars = { CORE_PERIOD_PS = "903", REG_PORT_BOUND_PS = "450" }

[timing]
depth_derates = "The partitions' views already carry the 5% derates in their arcs, since they are written from a derated session. A second 5% on an arc of about 340 ps would use 34 ps of the 45 ps window, so the u_half instances get no further derate at the top."

[[macro]]
name = "fakeram_256x64"
model = ["build/lp/src/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/lp/src/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/lp/src/sim/fakeram7_64x28.v"]

[[macro]]
name = "ffe_half"
lef = "build/ffe_half_lp/views/ffe_half.lef"
gds = "build/ffe_half_lp/final.gds"
lib = { slow = "build/ffe_half_lp/views/ffe_half_slow.lib", typical = "build/ffe_half_lp/views/ffe_half_typical.lib", fast = "build/ffe_half_lp/views/ffe_half_fast.lib" }
report = "build/signoff/ffe_half_lp/report.json"

# the revision's own testbench: gates closed while idle, lane restarts, source changes, memory
# access to idle lanes, capture aborts and resets in every state
[[extra_bench]]
top = "txffe_lp_tb"
files = ["build/lp/src/tb/txffe_tb_pkg.sv", "build/lp/src/tb/txffe_cap_source.sv", "build/lp/src/tb/txffe_scoreboard.sv",
         "tests/lp/gate_census_pkg.sv", "tests/lp/txffe_lp_tb.sv"]
plusargs = ["+test=gates +reg_ns=0.5 +cap_ns=1.5", "+test=restart +reg_ns=0.5 +cap_ns=1.5",
            "+test=sourcechange +reg_ns=0.5 +cap_ns=1.5", "+test=memories +reg_ns=0.5 +cap_ns=1.5",
            "+test=abort +reg_ns=0.5 +cap_ns=1.5", "+test=stateresets +reset=core +reg_ns=0.5 +cap_ns=1.5",
            "+test=stateresets +reset=capture +reg_ns=0.5 +cap_ns=1.5", "+test=stateresets +reset=front +reg_ns=0.5 +cap_ns=1.5"]

# the register port's own testbench: core and front end resets around an acknowledged transfer
[[extra_bench]]
top = "reg_port_tb"
files = ["tests/reg_port/reg_port_tb.sv"]
plusargs = ["+test=core +core_ns=0.903", "+test=front +core_ns=0.903", "+test=keep +core_ns=0.903",
            "+test=core +reg_ns=2.5 +core_ns=0.903", "+test=front +reg_ns=2.5 +core_ns=0.903", "+test=keep +reg_ns=2.5 +core_ns=0.903"]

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
