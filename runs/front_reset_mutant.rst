Register front end reset state at the core
===========================================

The mutants check at the top left one survivor on commit f3052b2, the first
stage of ``u_reg_if.u_reset_sync`` stuck at 1. That synchronizer carries the
register front end's reset state into ``core_clk``, and the core takes no
request while it sees the front end in reset. The front end's own synchronous
reset reaches its request level only on the third ``reg_clk`` edge after
``reg_rst_n`` is asserted. A request first seen on the first or second edge
therefore still raises the request level for one or two ``reg_clk`` cycles,
and only the core's copy of the reset state keeps that access from being
carried out. With the stage stuck at 1 the core carries it out, without an
acknowledge. No run raised a request on those two edges. The reset runs raise
theirs before the assertion, where either outcome is allowed, or several
cycles after the release.

The specification did not say what happens to such a request, nor on which
edge after the release a request is taken. Both are now stated from the
frozen RTL (Manganite-TXFFE specification, Resets, and Interface, Register
port protocol). A request raised while ``reg_rst_n`` is asserted is never
carried out or acknowledged. After the release a request first seen on edge 1
or 2 counts as held through the reset, one first seen on edge 3 or 4 is taken
on edge 5, and later ones on their own edge. The reference model does not
cover the port's timing and did not change, and its tests pass.

The testbench run ``frontedges`` (commit 9da10ee) raises a ``CAP_CTRL`` write
on each of edges 1 to 8 after the assertion, held through the release, and on
edges 1 and 2 lowered again inside the reset. Each must give no ``reg_ack``,
and a read after the reset must return the old value. It then raises a write
in each of cycles 1 to 8 after a release and checks the edge that takes it,
the acknowledge's edge count from there, and the value read back. Lanes 0 and 2
run throughout, and every case starts and ends with a register access. The
run goes once at ``reg_clk`` 10 ns and four times at 0.5 ns. It takes the
place of ``xcheck`` in the sign-off list, which holds twelve runs at most.
``xcheck`` is a four-state run that the own checks run in the four-state
simulator, and in two states it repeats what other runs do.

A copy of ``reg_if`` with the stage tied to 1, kept outside the repository,
confirms that the mutant differs at the ports. The frozen RTL passes the run
with seeds 1 to 7 and from random and all-ones start states.

=============================================== ================ ================
check                                           f3052b2          9da10ee
=============================================== ================ ================
mutants, all                                    29 of 30 caught  30 of 30 caught
mutants, control                                20 of 20 caught  20 of 20 caught
testbench runs, time in all                     12, 48 s         12, 47 s
coverage, lines and branches                    91.07%, 93.47%   91.07%, 93.47%
``frontedges``, frozen RTL                      not run          BENCH PASS, 2.5 s
``frontedges``, stage tied to 1 (local copy)    not run          17 of 20 writes
                                                                 on edges 1 and 2
                                                                 carried out
=============================================== ================ ================

Before, from ``signoff run signoff/txffe.toml --only design,bench,mutants -j 6``
on a copy of f3052b2::

    PASS  mutants      2 of 2 items passed, 549 s
            note: survivor 16 (all): rtl/sync_2ff.sv:12: u_reg_if.u_reset_sync.stage1 stuck at 1
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

After, on 9da10ee with ``--only lock,design,bench,mutants -j 6``::

    PASS  bench        17 of 17 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 543 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    16,all,caught,test=frontedges,rtl/sync_2ff.sv:12: u_reg_if.u_reset_sync.stage1 stuck at 1

On the tied copy every write seen on edge 1 was carried out, at both periods.
At 0.5 ns a write seen on edge 2 raises the request level for half a
``reg_clk`` cycle, which can fall between two ``core_clk`` edges, and 5 of 8
were carried out. No case gave a ``reg_ack``, and the cases after the release
did not differ.

Not checked: the lock item failed in the after run, because the two limits
files of this branch's base lack the outline goals that their locked copies
gained later. The gate-level runs, the partition's configuration (its run list
did not change) and metastability were not checked. The counts assume none,
and a release close to an edge moves every count by one. The new run does not
check that ``reg_ack`` can still rise on the first two edges after the
assertion for an access carried out before it. The resets run checks only that
it is low from the third edge on.
