Partition routing and the forwarded-bus window
==============================================

The partition was taken from placement to routing four times, each judged on
its bus window at the pins (earliest and latest ``dac_data`` change against
``fwd_clk``, one corner per session, final parasitics, 5% derates). The
layout of commit 2575500 is run 3.

==== ============================================ ================== ================== ======
run  change                                       window at SS (ps)  window at FF (ps)  high
==== ============================================ ================== ================== ======
0    placement as handed over, x1 RVT register,   -9.0 / +109.8      not read           n/a
     INVx1, BUFx2, stock tree
1    LVT x4 register, x3 inverter, x4 buffer,     -21.2 / +44.1      -10.6 / +26.5      50.5%
     one root for the bottom band
2b   inverter and buffer beside the register,     -30.6 / +37.2      -13.7 / +23.3      50.4%
     registers as row groups over their pins
3    output bands of five rows meeting            -29.5 / +32.4      -13.6 / +21.5      50.5%
     mid-strip, short scan hops
==== ============================================ ================== ================== ======

In run 0 the worst bit's register drove 4.3 fF through a 103 ps
clock-to-output, and only 17 ps of the clock path was common. A single
buffer now feeds the 384 output registers and the ``fwd_clk`` gate, so the
bus and its clock part only at the ten leaf buffers, and the cells of both
paths are fixed (SDFHx4, INVx3 and BUFx4 in LVT on the data, the RTL's gate
and two inverter pairs and the same BUFx4 on the clock). In run 1 the late
side had 0.9 ps left, on a bit whose inverter stood far from its port buffer.
Placing each register, inverter and buffer together over its pin, and keeping
the scan hops between output registers short, gave run 3. A third inverter
pair measured about 5 ps early at SS, so two pairs stay.

Smaller leaf clusters were tried once at the clock tree: skew rose from 8.9
to 20.8 ps with no better window, and were dropped. Global routing ends with
34 gcell edges over capacity by 37 tracks, and detailed routing then
finishes with no violation in about 5 s, so the layer adjustments were left
alone. Those edges were later found to be mostly horizontal ones, below the
tap tables (see ffe_half_congestion.rst).

The whole sign-off run on run 3 passed every check but the run record:
setup +12.4 ps at SS, hold +8.9 ps at FF, clock skew 15.5 ps, clock-pin slew
30.3 ps at TT, IR drop 0.28% (VDD) and 0.30% (VSS) at 8.8 mW, no DRC marker
beyond the stock classes, LVS clean, 24,803 cells with 9.1% SLVT.
