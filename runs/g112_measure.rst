112.5 GBd grade: release 1.1 timed at 853 ps
=============================================

The grade runs ``core_clk`` at 853 ps against release 1.x's 903 ps. The
uncertainty and the derates do not scale, so every register path of
``core_clk`` loses exactly 50 ps, and every endpoint that release 1.1 met
with less than 50 ps to spare fails. Before any change, release 1.1's routed
layouts were timed at the new period, and the partition was synthesized at
it, to find how much time the grade needs and where.

Timing of release 1.1's layouts
-------------------------------

The layouts are those of release 1.1's closing run (commit 58105bb): the
sign-off netlists and extracted parasitics of ``ffe_half`` and
``txffe_eco``. The flat session of the own checks (``scripts/flat_timing.tcl``)
read both levels with the top's constraints at ``CORE_PERIOD_PS=853`` and
listed every failing endpoint. The partition was also timed alone, with its
own constraints and port budgets at 853 ps, by the sign-off command's slack
check in a scratch configuration that differs from ``ffe_half_g112`` only in
its layout files, which were release 1.x's. These are reports only. Nothing
was changed in the layouts.

========================== ========= ========= ========= ========
session at 853 ps          setup WNS setup TNS failing   hold WNS
========================== ========= ========= ========= ========
flat, func, SS             -17.2 ps  -275.7 ps 86        +19.4 ps
flat, func, FF             +19.1 ps  0         0         +7.6 ps
partition alone, func, SS  -4.0 ps   -20.2 ps  7 of 5186 +19.4 ps
========================== ========= ========= ========= ========

The flat failures, by level and pipeline stage:

========= ============================================== ======= ========= =========
level     stage and registers                            failing worst     TNS
========= ============================================== ======= ========= =========
partition edge 6, input and history (``word_q``)         0
partition edge 7, lookups and carry-save                 78      -7.7 ps   -213.2 ps
          (``out[j].u_sample.sum_q``)
partition edge 8, add, saturation, output (``sample``)   0
top       edge 3, precode prefix                         6       -17.2 ps  -40.3 ps
          (``u_laneN.prefix_word``)
top       edges 4 and 5, lane word and corridor          0
top       table builder (``u_build.part_low``)           2       -16.7 ps  -22.2 ps
========= ============================================== ======= ========= =========

The 78 partition endpoints are spread over all eight partitions (9 in each,
12 in ``u_half2`` and ``u_half3``), and each is a tap-table bit through its
lookup and the carry-save tree to one sum bit. At the partition's own level
the same cones miss by at most 4.0 ps. The top's misses are the in-word
precode prefix of four lanes and the table builder's multiplier. Hold does not
depend on the period, and the bus window is timed against ``fwd_clk`` on the
same edge, so neither changes.

Synthesis at 853 ps
-------------------

The partition was synthesized from the same RTL with the same script at
853 ps. The area after the scan swap counts each plain flop as its scan
flop, as the floorplan does.

=============================== ============== ==============
partition synthesis             at 903 ps      at 853 ps
=============================== ============== ==============
cells                           20,326         21,036
cell area                       3,043.9 um2    3,077.6 um2
cell area after the scan swap   3,231.2 um2    3,265.0 um2
share of the 49.84 x 124.47 um  52.08%         52.63%
core
=============================== ============== ==============

Choice
------

The shortfall is small and spread thin: 86 endpoints, 17.2 ps at worst and
7.7 ps inside a partition. The netlist synthesized at 853 ps is 33.8 um2
(1.05%) larger after the scan swap, which the fixed partition outline cannot
take at 52% without moving the pins. The grade therefore keeps release 1.x's
partition netlist and finds the time in the layout: setup repair in the
grade's flow may swap threshold voltage (the variants share footprints),
remove buffers and swap pins, and nothing else. The top has no area bound
inside its outline, so it is synthesized from release 1.1's RTL at 853 ps.
No RTL change is needed for these paths.
