Closing run and release 2.1
===========================

The run was made on commit 9d9573d from a fresh clone of the repository
with an empty build folder, at four threads:

::

    make -j4 THREADS=4 signoff
    make THREADS=4 handoff-g112
    signoff run signoff/ffe_half_g112.toml -j 2 --release --out build/signoff-release/ffe_half_g112

The first ``make signoff`` built releases 1.0 and 1.1, the grade's base and
release 2.1's ECO from the empty folder, and passed the sign-off of both
partitions. During the four tops' sign-off the disk filled, with older
build folders of the machine's earlier runs, and those runs, and the
partition's release run beside them, ended with errors in the checks that
could not write their files. After the older folders were removed,
``make signoff`` was run a second time in the same clone and build folder,
where it rebuilt no layout and ran the sign-off command on all six
configurations again, and the partition's release run was made again. The
verdicts below are those of the second invocation.

In it the kernel ended the sign-off of ``txffe_eco`` (release 1.1's ECO)
for lack of memory as the four tops started beside the partition's release
run. ``make`` then finished the runs in progress and started no own checks,
so ``make signoff`` ended with status 2. The own checks on the base's and
the ECO's layouts were run after it in the same clone (``make checks`` with
the grade's levels), and the sign-off of ``txffe_eco`` was started again on
its own. The own checks on release 1.0's and 1.1's layouts and their bad
inputs were not run in this release run; the final DEFs of releases 1.0 and
1.1 equal those of release 2.0's run, where they passed.

================== ============ ============= ========== ========= ======= ============
configuration      whole run    release run   setup (ps) hold (ps) IR drop open
================== ============ ============= ========== ========= ======= ============
``ffe_half``       SIGNOFF PASS               +6.3       +9.3      0.28%   none
``txffe``          SIGNOFF OPEN               +14.0      +7.6      2.00%   port buffers
``txffe_eco``       killed                                                       see text
``ffe_half_g112``  SIGNOFF PASS SIGNOFF PASS  +6.3       +8.3      0.30%   none
``txffe_g112``     SIGNOFF OPEN               +13.5      +7.8      2.11%   port buffers
``txffe_g112_eco`` SIGNOFF OPEN               +13.5      +7.8      2.11%   port buffers
================== ============ ============= ========== ========= ======= ============

Setup and hold are the sign-off command's worst slacks at each level, with
the partitions' bus at their pins and the tops' paths into the partitions
timed by the partitions' views. The drop is the worse rail.

The three tops that finished are open on the port buffer item of their
electrical check alone, a ``tool:`` row in ``signoff/pending`` for each,
whose reason holds at each of them (``runs/g112_closing.rst`` gives it in
full). The ECO's sign-off passed its frozen check (16 of 16), goals (9 of
9), equivalence with the patched RTL's synthesis, RTL check, levels and
record (19 of 19), and its testbench with the error insertion test on the
RTL and on both netlists (gatesim 24 of 24). The record check
passed at every level: the base's and the ECO's figures were written with
``--record`` on commits 1421ab6 and 2a69018 from a build of the same
layouts, and the final DEFs of the base's two levels and of the ECO in this
run equal those of that build, which was made at eight threads. Release
1.0's and 1.1's figures are met again.

Frozen checks and goals
-----------------------

The base's two levels keep release 1.1's ports, pins, pin order and outline
(4 of 4 items at each level). The ECO keeps the base's base layers, ports,
pins, pin order, outline and clock tree, and V4 and every layer from M5 to
M9 (16 of 16 items), and its goals hold: 0 cells added, removed, resized or
moved, and 74 nets rerouted against 80. ``make handoff-g112`` built and
checked release 2.1's 22 views from the ECO's top and the base's partition,
and their pin order equals release 1.1's, which is release 1.0's as kept in
``runs/txffe_pins.csv``. The hand-off's skew report is kept in
``runs/txffe_g112_eco_skew.txt``, and the spare cluster table that the run
wrote equals ``doc/spare_clusters.rst``.

Own checks
----------

The own checks read sign-off's netlists and parasitics of both levels, with
``CORE_PERIOD_PS`` at 853.

======================================== ============================== ==============================
check                                    base                           ECO
======================================== ============================== ==============================
flat timing, func, SS                    setup +6.2 ps, hold +20.4 ps   the same
flat timing, func, FF                    setup +19.3 ps, hold +7.8 ps   the same
flat timing, shift                       setup +536.5 ps (SS), hold     setup +536.4 ps (SS), hold
                                         +7.8 ps (FF)                   +7.8 ps (FF)
core_clk insertion and skew              312.5 and 35.5 ps at SS, 192.0 the same
                                         and 29.0 ps at FF
spare registers among the tree's sinks   86 at the top, 24 in each      the same
                                         partition
bus against its fwd_clk, all eight       -24.6 to +38.8 ps at SS, -10.3 the same
                                         to +25.7 ps at FF
fwd_clk high time                        50.63 to 51.24%                the same
lane pair match, worst pair              48.3 ps at SS, 25.9 ps at FF   the same
SLVT share                               12.50% partition, 6.86% top,   the same
                                         11.56% of 233,673 cells
IR drop, both levels added               2.412% VDD, 2.383% VSS         the same
scan shift                               4 chains of the partition and  the same, with the four pulse
                                         6 of the top, all flops; 24    registers among the spares
                                         and 278 spare registers apart  apart
four-state run                           BENCH PASS on release 1.1's    BENCH PASS on the ECO's copy
                                         copy
======================================== ============================== ==============================
