Closing run and release 1.0
===========================

The run was made on commit b29c5ad from a fresh clone of the repository
with an empty build folder, at four threads:

::

    make THREADS=4 signoff
    make THREADS=4 handoff
    signoff run signoff/ffe_half.toml -j 4 --release --out build/signoff-release/ffe_half
    signoff run signoff/txffe.toml -j 4 --release --out build/signoff-release/txffe

The two release runs ran beside ``make signoff`` on the same layouts, once
the partition's views and then the top's layout were built. ``make signoff``
ended with status 0, so the own checks passed and each failed on its bad
input, and ``make handoff`` built and checked all 22 views.

========== ============ ============= ========== ========= ======== =======
level      whole run    release run   setup (ps) hold (ps) IR drop  open
========== ============ ============= ========== ========= ======== =======
ffe_half   SIGNOFF PASS SIGNOFF PASS  +6.3       +9.3      0.28%    none
txffe      SIGNOFF OPEN SIGNOFF FAIL  +14.0      +7.6      2.00%    port buffers
========== ============ ============= ========== ========= ======== =======

The top's only open item is the port buffer item of its electrical check
(3,080 ports, the 3,072 ``dacN_data`` bits and the 8 ``fwd_clkN``). The
check looks for a buffer between each top port and its logic, and these
ports are driven straight from the partitions' pins, whose own port buffers
it does not see through the abstract. Its reason stays true at this run, so
it stays a ``tool:`` row in ``signoff/pending``, and the partition's own item
``ffe_half:electrical:port_buffers`` (0 ports without a buffer) stands in.
With the release bars an open item fails, so the top's release run gives
SIGNOFF FAIL on that item alone. Every other check of the top passed, its
levels check on the partition's passing run of the same commit. The excerpts
are ``signoff_ffe_half.txt``, ``signoff_txffe.txt``, ``release_ffe_half.txt``
and ``release_txffe.txt``.

The record check ran at both levels and passed (18 and 19 items). Its
figures were written with ``--record`` from an earlier build of the same
layout (commit f1306da): the partition's whole run, and the top's checks
run one by one. Every recorded figure of this run equals that build's, since
the flow repeats exactly at a fixed thread count. One trap was met there. A top run
with ``--only`` made while the partition's own run was still going counted
the partitions' power as zero (102.9 mW in place of 171.0 mW), with only a
note; the power check was run again after the partition's run ended.

Checks that judged nothing
--------------------------

========== ======== ==========================================================
check      level    reason given by the sign-off command
========== ======== ==========================================================
frozen     both     the configuration freezes nothing (no ECO has been made)
antenna    both     the kit has no antenna rules
rebuilt    both     no [[rebuilt]] view is listed (no view is committed)
faults     both     no [[fault]] is listed for this run
macros     ffe_half the layout holds no macro
levels     ffe_half no macro is a hardened block with a gds and no netlist
========== ======== ==========================================================

The own checks with their bad inputs (``make check-faults``) stand in for
listed faults. No check showed N/A at the top that judges the layout.

Own checks
----------

======================================= ======================================
check                                   result
======================================= ======================================
flat timing, func, SS                   setup +6.2 ps, hold +19.4 ps
flat timing, func, FF                   setup +19.1 ps, hold +7.6 ps
flat timing, shift, SS and FF           setup +533.6 ps, hold +7.6 ps
``core_clk`` insertion and skew         311.0 and 44.6 ps SS, 193.3 and 32.7 ps FF
bus window, all eight buses             -25.6 to +38.8 ps SS, -11.3 to +25.9 ps FF
``fwd_clk`` high time                   50.74 to 51.13%
lane pair match, worst                  49.7 ps SS, 27.9 ps FF
SLVT share                              9.09% partition, 6.30% top, 8.62% total
IR drop summed over both levels         2.28% VDD, 2.25% VSS
scan shift                              4 chains in the partition, 6 at the top
four-state run                          no control output unknown after reset
======================================= ======================================

Against the first full pass (commit 1bfd4db), the table band of the
partition's floorplan took 8% of the partition's routed wire and 609 cells
out of each partition. Its bus leaves a little later: the late side of the
window moved from +32.7 to +38.8 ps at SS, and the partition's output setup
slack from +12.4 to +6.3 ps. The ``core_clk`` skew across the hierarchy rose
from 30.5 to 44.6 ps at SS, within 100 ps.

What was not run
----------------

No RC corner spread was judged: the kit's extraction rules hold one model,
so every corner reads the same parasitics. The SRAMs' timing and power views
are typical only, so their paths, their power and the drop that rests on it
are estimates. No metastability case of the register port was simulated.
