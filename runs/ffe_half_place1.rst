Partition placement 1
=====================

The first placement of ``ffe_half`` (commit e0f573b) showed that synthesis
with ideal clocks builds the partition too slowly. The forwarded clock's own
gate and inverters count as 0 ps under ideal clocks, so synthesis saw every
``dac_data`` bit 150 ps late against ``fwd_clk`` and traded the whole clock
for it.

================================== ============== ==============
figure at SS after placement       ideal clocks   propagated
================================== ============== ==============
reg-to-reg WNS                     -101.6 ps      -20.5 ps
================================== ============== ==============

Synthesis now propagates clocks. A later placement of the same RTL read
-34.0 ps on one endpoint (a full adder driving a long wire to the output
band, 298 ps of slew) and +19 to +24 ps on the next paths, within the target
of about -45 ps. The bus itself can only be judged after the clock tree.
