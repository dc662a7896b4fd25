include = ["signoff/txffe_g112.limits.toml", "signoff/txffe_g112_power.toml"]
name = "txffe_g112_eco"
design = "build/eco_err/src/designs/txffe_g112_eco.json"
patience = 4

[files]
synth = "build/txffe_g112_eco/synth.v"
def = "build/txffe_g112_eco/final.def"
gds = "build/txffe_g112_eco/final.gds"

# the base's routed top: a metal-only change, on M1 to M4 and the vias between them
[frozen]
start = "build/txffe_g112/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# The change puts spare cells that the base already holds into service, so no cell is added,
# removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The mapping takes 40 spare cells: 13 for the decode and the unmapped exclusion, for each lane
# a pulse register, a NOR2, a NAND2 and two XOR2 (20), and 7 repeaters on the pulses across the
# arm. Each drives a new net (40). The 14 clusters that they come from lose pins from their tie
# nets (14). Twenty existing nets gain or lose pins: the four address and access terms that the
# decode takes from the netlist, the two register outputs that it takes besides them
# (acc_addr[2] and acc_we), ERROR bit 5's output and its former D net, the four write data bits,
# and the eight D nets of the inverted symbol's word registers, which now feed the XOR2s. That
# is 74 nets, within the bound of 80.
[[goal]]
figure = "nets_rerouted"
max = 80

# core_clk's func period in ps, which the constraints take
[[mode]]
name = "func"
sdc = ["constraints/txffe.sdc"]
vars = { CORE_PERIOD_PS = "853" }

[[mode]]
name = "shift"
sdc = ["constraints/txffe.sdc"]
vars = { CORE_PERIOD_PS = "853" }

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
from = ["u_rst_cap.srst_n_late", "u_rst_reg.u_sync.stage2"]
reason = "the capture side's and the register front end's reset state, passed to the core as levels through two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_we", "u_reg_if.hold_addr", "u_reg_if.hold_wdata"]
reason = "request fields held on reg_clk from before the request level rises until the acknowledge, copied into core registers only while the synchronized request is low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.rdata_hold"]
reason = "read data held on core_clk while the acknowledge level is high, taken on reg_clk under the synchronized acknowledge"
