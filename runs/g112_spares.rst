Release 2.1: the grade's base with spare cells
==============================================

Both grade levels were laid out again with spare clusters
(``flow/common/spares.tcl``, specification section Spare cells), from
commit 1421ab6, with every other setting as in release 2.0. The step runs
after global placement, in the placement hook of each level, and is followed
by the stock flow's repair, detailed placement, clock tree and routing.
Sign-off ran on both levels with ``--record``, and the own checks on their
layouts. The figures below are from those runs.

Cluster grid
------------

The cluster is the plan's: two inverters, a buffer, two NAND2, two NOR2, two
XOR2, an AOI22, an OAI22, an AO22 and two scan registers, with a tie-low cell,
15 cells in all. The step takes each function's most used master among the
cells that the flow may use and did not fix itself:

============== ============================= =============================
function       partition                     top
============== ============================= =============================
inverter       INVx1 RVT                     INVx1 RVT
buffer         BUFx3 SLVT                    BUFx2 RVT
NAND2, NOR2    x1 RVT                        x1 RVT
XOR2           XOR2x1 RVT                    XOR2x2 RVT
AOI22, OAI22,  x1 RVT, none in the netlist   x1 RVT
AO22
scan register  SDFHx1 RVT                    SDFHx1 RVT
============== ============================= =============================

A partition cluster takes 2.07 um2. The 52.5% bound leaves 25.6 um2 above
release 1.x's 3,231.4 um2, so the plan's example of 2 x 7 clusters (29.0 um2)
does not fit. The partition has a 2 x 6 grid of 12 clusters (24.8 um2), and
every register lies within about 23 um of one, against the plan's "about
21". The top has a 15 x 9 grid over its core box, of which 43 points fall
off the partitions, SRAMs and notch: 15 in the corridor and 28 in the arm,
every register within about 31 um of a cluster.

``check_floorplan.py`` on the partition::

    ffe_half_g112: core 49.84 x 124.47 um, aspect 2.497, cell area after the scan swap
    3256.2 um2 (52.49% of the core; of which spares 180 cells, 24.8 um2), utilization
    52.1% planned and 57.5% placed, 2570 scan flops in chains of [642, 643, 642, 643],
    24 spare flops apart

The clock tree builder took the spare registers as sinks at both levels
(core_clk: 2,595 sinks in the partition and 5,471 at the top, each with its
spare registers), so no dont_touch stopped it.

Results
-------

=================================== ============= ============= ============= =============
figure                              partition     partition     top           top
                                    release 2.0   base          release 2.0   base
=================================== ============= ============= ============= =============
setup, SS                           +8.2 ps       +6.3 ps       +14.3 ps      +13.5 ps
hold, FF                            +9.2 ps       +8.3 ps       +7.8 ps       +7.8 ps
global route overflow, first/final  50 / 19       45 / 23       1 / 1         4 / 1
detailed route violations           0             0             0             0
placed cells                        24,293        24,303        38,354        39,249
of which spares                     0             180           0             645
cell area                           3,617.0 um2   3,623.3 um2   5,218.1 um2   5,317.6 um2
of which spares                     0             24.8 um2      0             87.1 um2
static IR drop                      0.27%         0.30%         2.11%         2.11%
power at TT, workload               9.13 mW       8.92 mW       181.6 mW      180.3 mW
sign-off                            PASS          PASS          OPEN (port    OPEN (port
                                                                buffers)      buffers)
=================================== ============= ============= ============= =============

Timing repair after global routing in the partition removed 238 buffers and
inserted 113, so its cells other than spares fell by 170 from release 2.0,
and their area by 18.6 um2. The partition's worst setup, at its bus pins,
lost 1.9 ps and stays positive.

Global routing of the partition ends 23 tracks over the adjusted capacity on
23 gcell edges, every one with free tracks, against release 2.0's 19 on 19.
The edges lie above the output band (y from 15 to 23 um) and below and
beside the table band (y from 100 to 116 um), and detailed routing ends with
no violation. No change was made for it; the aim of none stays open.
