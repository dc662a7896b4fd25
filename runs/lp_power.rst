Release 3.0: power breakdown and measures
=========================================

Breakdown of release 1.1
------------------------

The breakdown was taken on release 1.1's layouts (the partition of release
1.x and the ECO's top, build of commit 7607fb1's files) with sign-off's power
check alone (``signoff run signoff/txffe_eco.toml --only power`` and the same
on ``signoff/txffe_eco_pattern.toml``), and the partition's whole run. The
power check alone counts no partition in the top's macro group: its total on
the locked workload was 102.91 mW, which with the eight partitions at their
own run's 8.51 mW gives release 1.1's recorded 171.0 mW. The tables below are
``scripts/power_breakdown.py``'s output on those runs; its own checks (the
groups add up to the total, the instance table to the level's own cells, the
four parts to the total) passed on each.

release 1.1 top (txffe_eco), locked workload by group

===========================  =====
group                        mW   
===========================  =====
clock                        4.10 
sequential                   8.62 
combinational                3.72 
macro                        86.46
leakage (within the groups)  1.97 
===========================  =====

release 1.1 top (txffe_eco), locked workload own cells by unit

==========================  ======  ======
unit                        cells   mW    
==========================  ======  ======
clock tree                  304     4.101 
logic cells (no unit name)  32804   3.723 
u_lane0 registers           898     1.493 
u_lane1 registers           898     1.491 
u_lane3 registers           898     1.490 
u_lane2 registers           898     1.488 
u_corridor registers        802     1.342 
u_cfg registers             399     0.527 
u_build registers           362     0.472 
u_adapt registers           111     0.149 
u_reg_if registers          171     0.124 
u_cap registers             47      0.033 
5 further units             133573  0.015 
all own cells               172165  16.449
==========================  ======  ======

release 1.1 top (txffe_eco), locked workload by part

=======================  ======
part                     mW    
=======================  ======
8 partitions at 8.51 mW  68.09 
15 SRAMs by their views  47.96 
fixed adders (macro_mw)  38.50 
top's own cells          16.45 
sum of the parts         171.00
=======================  ======

The run counted no partition in its macro group (86.46 mW, the SRAMs alone), so its total with the partitions' own figures is 171.00 mW.


release 1.1 partition (ffe_half) by group

===========================  ====
group                        mW  
===========================  ====
clock                        1.16
sequential                   3.38
combinational                3.97
macro                        0.00
leakage (within the groups)  0.04
===========================  ====

release 1.1 partition (ffe_half) own cells by unit

===================================  =====  =====
unit                                 cells  mW   
===================================  =====  =====
logic cells (no unit name)           21460  3.975
out[*].u_sample registers            1488   2.933
clock tree                           118    1.135
registers of the level's own module  226    0.441
u_tables gates                       45     0.017
u_tables registers                   856    0.009
u_fwd gates                          1      0.002
fill                                 26318  0.000
all own cells                        50512  8.512
===================================  =====  =====


release 1.1 top, pattern workload by group

===========================  =====
group                        mW   
===========================  =====
clock                        4.10 
sequential                   7.25 
combinational                0.22 
macro                        86.48
leakage (within the groups)  1.98 
===========================  =====

On the pattern workload the total is 98.06 mW, partitions not counted, over
a run of 120.6 us of which the lanes play their pattern memories for about
900 core cycles; the rest is register traffic at 10 ns with every SRAM
clocked. Its combinational power is 0.22 mW, its clock power that of the
locked workload.

The fifteen SRAMs draw 48.0 mW by their views on the locked workload, which
reads none of them after bring-up: each view charges every edge of its clock
pins. The top's own cells are 16.45 mW, of which the clock tree is 4.10 mW
(304 buffers, 64 of them BUFx16f), the lanes' registers 5.96 mW and the
corridor's 1.34 mW, all loading every cycle, and the registers that hold for
long stretches (``cfg_regs``, ``tbl_build``, ``droop_adapt``) 1.15 mW.

Measures and their savings
--------------------------

Each trial was built with ``make`` in the working build at four or eight
threads and measured with sign-off's checks of power, slack and clocks alone;
the top's power then counts the partition from ``build/signoff/ffe_half_lp``.

======================================================= ============ ============ =====================================
trial                                                   partition mW top own mW   note
======================================================= ============ ============ =====================================
release 1.1                                             8.51         16.45        no spares
partition A: spares, stock tree, power recovery after   8.90                      clock tree 1.39 mW (164 cells against
the tree                                                                          118); recovery found no slack to give
partition C: output subtree first, then core_clk with   8.78                      port skew 96 ps against 45 at a table
the tables' gated nets listed, smaller buffers                                    register: gated trees not balanced
partition B: output subtree first, the gated trees      8.84                      port skew passes, 504 hold buffers
next, core_clk last with smaller buffers
partition D: as B with BUFx6f sink drivers and a 56 ps  8.66                      kept; clock group 1.27 mW, 91
slew aim                                                                          core_clk buffers against 116
top 1: SRAM and register gates, gated trees first,                   15.28        clock tree 3.92 mW (448 cells)
release 1.x's buffer list
top 2: as 1 with buffers of at most BUFx8                            15.28        the sink clusters still took BUFx12f
                                                                                  (the library's pick)
top 3: as 2 with BUFx6f sink drivers and a 56 ps slew                14.54        clock tree 3.18 mW (329 cells); kept;
aim                                                                               14.48 mW around partition D
======================================================= ============ ============ =====================================

The SRAM gates took the SRAMs' view power on the locked workload from 47.96
to 1.97 mW (each SRAM's leakage and bring-up reads). The 56 gates draw
0.07 mW in all. Behind the register gates ``cfg_regs`` fell from 0.53 to
0.04 mW and ``tbl_build`` from 0.47 to 0.06 mW; the unselected generators'
gates saved 0.05 mW a lane, since a generator of 7 to 23 registers is small
against the lane's 898. The grade's spare clusters cost 0.12 mW at the top
and 0.03 mW in the partition, and the partition's tree grew by the spare
registers' leaves.

Power recovery after the tree (``repair_timing -recover_power``, with the bus
path, the output registers' subtree, the clock gates and the spares held)
changed no cell at either level: the partition's paths end within 30 ps of
the period at placement and the top's within 13 ps, and the repair keeps more
than that for the wires to come. The measure therefore saves nothing; the
step stays in the flow, where it changes nothing. No hold buffer became
unneeded either: the top has 1,382 against release 1.0's 482, from the gated
trees and the SRAM pins, and none was removed.
Rebuilding the partition's tree without a tree behind the tables' gates gave
a slew of 3.8 ns at their registers, so the gated trees stay.
