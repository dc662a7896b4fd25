Release 2.1: error insertion as a metal-only ECO
================================================

The ECO puts per-lane error insertion (``ERR_INSERT``, specification section
Error insertion) into the base's routed top (``txffe_g112``) on spare cells
that the base already holds, and routes only the changed nets, on M2 to M4.
The script is ``eco/err_insert/eco.tcl``, the routing of the changed nets
with every other wire held is ``eco/err_insert/route_held.tcl``, and the
wiring is put back by ``eco/err_insert/splice.py``. The figures here are from
the build of commit 2a69018, whose ECO steps equal those of the release run.

Mapping
-------

The netlist keeps register names but not the names of the RTL's wires. The
script simulates 384 random vectors, biased towards a write of 0x0009 in the
idle state, through the 352 nets above the named registers (the address,
write enable, write data, state, request, acknowledge and reset registers)
and takes nets that already carry a term of the decode, in either polarity.
It found the access start with address bit 3 in one net, address bits 13:4
in two nets (6 and 4 bits) and bits 1:0 in one net, so the write decode
needs six literals and the access decode five.

The mapping was judged at placement parasitics in six trials on the base's
routed top as built from commit 1421ab6, before any routing:

===================================================== ===================
trial                                                 worst new setup, SS
===================================================== ===================
pulse registers beside the word registers, the decode -733 ps
from the address registers and a found access start
term, the strobe buffered once across the arm
the address from found terms, the access start last   -419 ps
a repeater every 60 um along the lanes                -368 ps
pulse registers beside the decode                     -168 ps
the write decode from found terms, its last NAND2     -76 ps (ERROR bit 5
beside each pulse register                            -221 ps)
the latest term in the last gate of each decode       +123 ps
===================================================== ===================

The access term arrives about 440 ps after the clock edge, through the
netlist's own decode, and x1 spares 30 um apart cost 60 to 150 ps a stage.
The last trial was kept: each decode's latest term joins it in the last gate,
beside the register that it feeds, and the pulse registers stand beside the
decode, so that the long wires to lanes 2 and 3 start from a register.

======================================== ==========================================
part                                     spare cells
======================================== ==========================================
write and access decode, ERROR bit 5     13 (NAND2, NOR2, AOI22, OAI22, INV, AO22)
pulse registers with their NOR2 and      12, in clusters r6c2 and r7c2
NAND2
repeaters on the pulses                  7 BUFx2, 1 to lanes 0 and 1, 2 and 3 to
                                         lanes 2 and 3, 70 um apart
XOR2 beside each lane's word register    8, in clusters r5c1, r5c3, r5c7 and r5c8
======================================== ==========================================

That is 40 spare cells from 14 of the top's 43 clusters, and 74 nets
rerouted: the 40 nets that they drive, the 14 tie nets that lose pins, and
20 existing nets that gain or lose pins (four decode terms, acc_addr[2],
acc_we, ERROR bit 5's output and its former D net, four write data bits and
the eight D nets of the inverted symbol's word registers).
``doc/spare_clusters.rst`` lists the cells in service by cluster.

Routing
-------

From the patched DEF, the 42,955 nets that the ECO left alone were made
special, with their wires and vias as special shapes, and the 74 changed
nets were routed on M2 to M4: 2,008 um of global route, 16 violations after
the first pass of detailed routing and none after the third. Their wiring
was spliced into the patched DEF, which the flow's final report and GDS
steps then read. The whole ECO, from the base's database to the GDS, took
45 s at eight threads.

Paths
-----

Slacks in ps of the changed endpoints, at SS (setup) and FF (hold), before
the change on the base's parasitics, and after it on the ECO's extracted
parasitics.

============================ =========== ========== =========== ==========
endpoint                     setup       hold       setup       hold
                             before      before     after       after
============================ =========== ========== =========== ==========
pulse registers (4)          new         new        +217.0 to   +63.0 to
                                                    +258.1      +66.7
ERROR bit 5                  +264.3      +56.2      +118.9      +123.6
lane 0 word bits 2, 3        +302.5,     +47.2,     +236.0,     +68.9,
                             +319.2      +58.5      +265.4      +80.9
lane 1 word bits 2, 3        +471.8,     +47.9,     +379.5,     +76.0,
                             +315.0      +45.5      +231.4      +74.5
lane 2 word bits 2, 3        +200.6,     +39.2,     +100.9,     +75.5,
                             +213.3      +45.9      +122.1      +87.7
lane 3 word bits 2, 3        +402.5,     +48.1,     +283.3,     +71.6,
                             +368.3      +59.8      +284.2      +82.5
============================ =========== ========== =========== ==========

Frozen items and goals
----------------------

The sign-off command's frozen check compares the ECO's layout with the
base's routed top: base layers, ports, pins, pin order, outline and clock
tree unchanged, and no change on V4 and every layer from M5 to M9. Its
goals: 0 cells added, removed, resized or moved, and 74 nets rerouted
against the bound of 80. The whole sign-off of ``txffe_g112_eco`` is in the
closing record of release 2.1.

Not done: the decode's cube search rests on 384 vectors, and the
equivalence and RTL checks of the sign-off command are what prove the
mapping; no hold repair was run or needed on the new paths.
