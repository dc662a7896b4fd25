Closing run and release 2.0
===========================

The run was made on commit 67c0f3f from a fresh clone of the repository
with an empty build folder, at four threads:

::

    make -j4 THREADS=4 signoff
    make THREADS=4 handoff-g112
    signoff run signoff/ffe_half_g112.toml -j 3 --release --out build/signoff-release/ffe_half_g112

``make signoff`` built releases 1.0 and 1.1 and the grade, ran the sign-off
command on all five configurations and the own checks on release 1.0's,
release 1.1's and the grade's layouts. The partition's release run ran
beside it on the same layout. ``make signoff``
ended with status 0 after 91 minutes, so every own check passed and those
on release 1.0's layout each failed on their bad input, and ``make
handoff-g112`` ended with status 0.

================= ============ ============= ========== ========= ======= ============
configuration     whole run    release run   setup (ps) hold (ps) IR drop open
================= ============ ============= ========== ========= ======= ============
``ffe_half``      SIGNOFF PASS               +6.3       +9.3      0.28%   none
``txffe``         SIGNOFF OPEN               +14.0      +7.6      2.00%   port buffers
``txffe_eco``     SIGNOFF OPEN               +14.0      +7.6      2.00%   port buffers
``ffe_half_g112`` SIGNOFF PASS SIGNOFF PASS  +8.2       +9.2      0.27%   none
``txffe_g112``    SIGNOFF OPEN               +14.3      +7.8      2.11%   port buffers
================= ============ ============= ========== ========= ======= ============

Setup and hold are the sign-off command's worst slacks at each level, with
the partitions' bus at their pins and the tops' paths into the partitions
timed by the partitions' views. The drop is the worse rail.

The three tops are open on the port buffer item of their electrical check
alone (3,080 ports, the 3,072 ``dacN_data`` bits and the 8 ``fwd_clkN``),
a ``tool:`` row in ``signoff/pending`` for each. The check looks for a buffer
between each top port and its logic, and these ports are driven straight
from the partitions' pins, whose own port buffers it does not see through
the abstract. The grade's partition drives each of those pins from its own
BUFx4 LVT buffer, as release 1.x's does, and its own item
``ffe_half_g112:electrical:port_buffers`` passes, so the reason holds at the
grade. Every other check of the grade's top passed, its levels check on the
grade partition's passing run of the same commit.

The record check passed at every level. The grade's figures were written
with ``--record`` on commit 134c4bc from a build of the same layouts (the
partition's whole run, and the top's checks in two runs), and every figure
of this run equals them. Release 1.0's and 1.1's figures, recorded in
release 1.1's run, are met again, and the final DEFs of both levels of
release 1.0 and of the ECO equal those of release 1.1's run.

Frozen checks
-------------

Both grade levels keep release 1.1's ports, pins, pin order and outline
(4 of 4 items at each level). ``make handoff-g112`` built and checked the
grade's 22 views, and its pin order equals release 1.1's, which is release
1.0's as kept in ``runs/txffe_pins.csv``.

Own checks on the grade's layouts
---------------------------------

The own checks read sign-off's netlists and parasitics of both grade levels,
with ``CORE_PERIOD_PS`` at 853.

========================================== =============================================
check                                      result
========================================== =============================================
flat timing, func, SS                      setup +8.1 ps, hold +19.4 ps
flat timing, func, FF                      setup +21.3 ps, hold +7.8 ps
flat timing, shift, SS and FF              setup +535.8 ps (SS), hold +7.8 ps (FF)
``core_clk`` insertion and skew            307.7 and 24.4 ps at SS, 194.4 and 24.5 ps
                                           at FF
bus against its ``fwd_clk``, all eight     -25.6 to +36.9 ps at SS, -11.3 to +23.7 ps
                                           at FF
``fwd_clk`` high time                      50.79 to 51.44%
lane pair match, worst pair                50.9 ps at SS, 28.8 ps at FF
SLVT share                                 11.01% partition, 8.79% top, 10.65% of
                                           232,698 cells
IR drop, both levels added                 2.380% VDD, 2.341% VSS
scan shift                                 4 chains of the partition, 6 of the top with
                                           the partitions' chains inside, all flops
four-state run                             BENCH PASS on the patched copy
========================================== =============================================

The hand-off's skew report, from the router's own extraction of the hand-off
views, reads within 0.2 ps of these windows (-25.8 to +37.0 ps at SS). It is
kept in ``runs/txffe_g112_skew.txt``.

Testbench at 853 ps
-------------------

The grade's configurations run release 1.1's testbench unchanged, with all
12 runs and their plusargs at the top (11 at the partition, as release
1.x's). All runs passed, with a latency of 8 cycles, a spread
of 0 and 96 symbols per lane per cycle. Coverage at the top is 91.37% of
lines and 93.47% of branches (100% in the partition), and the mutants check
caught 30 of 30 and 20 of 20 at each level. The sign-off command noted no
run total over 40 s in this run. The simulator's wall times of the runs
add up to 34.3 s at the grade's top and 30.1 s at its partition, against
33.1 s for release 1.1 at 903 ps in the same run. In a quiet run before it
they were 37.8 s for the grade's top and 30.1 s for release 1.1, and the
sign-off command noted 40 to 46 s for the grade beside other jobs, over its
guide of 40 s. No pacing change was made in the grade's design description.

Checks that judged nothing
--------------------------

============ =============================== =====================================================
check        configurations                  reason given by the sign-off command
============ =============================== =====================================================
frozen       ``ffe_half``, ``txffe``         the configuration freezes nothing
antenna      all five                        the kit has no antenna rules
rebuilt      all five                        no [[rebuilt]] view is listed
faults       all five                        no [[fault]] is listed for this run
macros       ``ffe_half``, ``ffe_half_g112`` the layout holds no macro
levels       ``ffe_half``, ``ffe_half_g112`` no macro is a hardened block with a gds and no netlist
============ =============================== =====================================================

The excerpts of this run are ``signoff_ffe_half_g112.txt``,
``signoff_txffe_g112.txt`` and ``release_ffe_half_g112.txt``. Release 1.x's
excerpts from release 1.1's run stand, since this run gave the same
figures. No release run of the grade's top was made: with the release bars
its open item fails, as release 1.x's did.
