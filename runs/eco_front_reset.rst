Release 1.1: register request after a front-end reset
=====================================================

Release 1.0 took a register request only on a rising ``reg_req``. A host that
raised ``reg_req`` while ``reg_rst_n`` was asserted, or kept it high through
that reset while it waited for ``reg_ack``, was never answered, because the
front end saw no rising edge once the reset ended (Design review, R13). The
request sampler of the front end now samples ``reg_req`` only while the front
end is out of reset and reads 0 during it, so a request that is high on E5,
the first edge out of the reset, shows a rising edge there and is taken
(Interface, Register port protocol). The RTL change is one line
(``eco/rtl.patch``).

The ECO starts from release 1.0's routed top database, rebuilt by ``make``
from the frozen sources, and leaves the partitions as built. ``eco/eco.tcl``
finds the sampler (``u_reg_if.req_seen``) and the front end's reset register
(``u_rst_reg.srst_n_late``) by name. The register has only an inverted
output, so the reset is taken behind the inverter that already feeds the
front end. One AND gate goes between the sampler's D pin and its request
net. The 27 fill and decap cells within 3 um and two rows of the sampler are
taken out, the gate is legalized with every other cell locked, and the gaps
are filled again after routing (28 fill cells). Hold and slew repair run as
in the layout flow, with every cell and net but the change held by
dont_touch, and find nothing to do. The three nets whose pins changed lose
their wires and are routed again incrementally. The incremental global
route stored no congestion marker, and detailed routing ended with no
violation.
The stock flow then writes the final database, netlist, parasitics and GDS.

Sign-off's frozen check compares the ECO's layout with release 1.0's:

======================= ====== ====== ==========================================
figure                  bound  result
======================= ====== ====== ==========================================
cells added             1      1      ``eco_req_seen_gate`` (AND2x2, RVT)
cells removed           0      0
cells resized           0      0
cells moved             0      0
nets rerouted           3      3      the request net, the reset net, the gate's
                                      output
ports, pins, pin order  kept   kept
outline, clock tree,    kept   kept
placement
======================= ====== ====== ==========================================

Fill cells are not counted by the check. The bounds are derived in the
configuration (``signoff/txffe_eco.toml``): the change is one gate and three
nets, and its paths have so much slack that repair adds nothing.

The sampler's paths, from the ECO's own session on placement and global-route
parasitics:

================================== ============= ==============
path to ``u_reg_if.req_seen``/D    release 1.0   release 1.1
================================== ============= ==============
hold, FF, from ``reg_req``         +15.4 ps      +28.8 ps
hold, FF, from the reset register  none          +72.6 ps
setup, SS, from ``reg_req``        +5,845.4 ps   +5,817.1 ps
setup, SS, from the reset register none          +9,692.4 ps
================================== ============= ==============

The design's worst figures did not move. The ECO's sign-off gives setup
+14.0 ps and hold +7.6 ps, as release 1.0's top, 38,610 cells (one more),
487,855 um of wire (487,852) and 171.0 mW on the workload. The own checks on
the ECO's layout give the same flat slacks (+6.2 ps setup at SS, +7.6 ps hold
at FF), ``core_clk`` insertion and skew (311.0 and 44.6 ps at SS), bus
windows (-25.6 to +38.8 ps at SS), high times and lane pair matches as on
release 1.0.

The testbench change (``eco/bench.patch``) rewrites the run ``frontedges``.
For every edge from A1 to E6 around a reset of the front end alone, and for a
request held through the whole reset, a read, write or capture start must be
acknowledged exactly once, on R0 from the table plus the usual count, with
its data. The run also holds the core in reset across the release, cuts
transfers with the reset at several edges after R0 (an acknowledge on A1 or
A2 must carry its own transfer's data, ``reg_ack`` must be low from A3 to E4,
and a cut transfer is taken again on E5), and raises requests that are
lowered again before E5, some still high on E4 (taken on E5, acknowledged
once, with the fields as they are on E5) and some low on E4 (never carried
out). ``resets`` and ``minreset`` now expect the
acknowledge that release 1.0 withheld. On release 1.0's RTL the patched
bench fails:

::

    fail run/test=minreset,...: 480000500 ERROR no reg_ack for the request held through the first reset
    fail run/test=frontedges: BENCH FAIL (89 errors)
    1550000500 ERROR no reg_ack for a capture start first seen on A1 and raised before the assertion (reg_clk 10000 ps)
    2810000500 ERROR no reg_ack for a read first seen on A1 (reg_clk 10000 ps)
    14450000500 ERROR no reg_ack for a write first seen on A6, lowered before E5 (reg_clk 10000 ps)

On the patched copy all twelve runs pass, coverage stays at 91.07% of lines
and 93.47% of branches, and the mutants check catches 30 of 30 and 20 of 20,
with one more in each set proved equivalent. ``frontedges`` catches the
reset synchronizer mutant of release 1.0 as before. The twelve runs took
about 36 to 38 s of processor time on a quiet machine and 45 s in a run
beside other jobs, so the margin under the 40 s guideline is thin.

The release 1.1 run was made on commit 58105bb from a fresh clone with an
empty build folder and four threads: ``make -j3 THREADS=4 signoff``, with
``make handoff-eco`` and ``signoff run signoff/txffe_eco.toml --release``
beside it once the layouts were built.

=================== ============== ==========================================
configuration       verdict        open
=================== ============== ==========================================
``ffe_half``        SIGNOFF PASS   nothing
``txffe`` (1.0)     SIGNOFF OPEN   ``electrical:port_buffers`` (``tool:`` row)
``txffe_eco``       SIGNOFF OPEN   ``electrical:port_buffers`` (``tool:`` row)
=================== ============== ==========================================

The ECO's frozen, goals (9 of 9), levels and record (19 of 19) checks
passed, and its port buffer item counts the same 3,080 ports as release
1.0's, so the pending row's reason holds for it. The hand-off of the ECO
built and checked 22 views, and its pin order and skew report are equal to
release 1.0's. Excerpts of the three reports are in ``signoff_ffe_half.txt``,
``signoff_txffe.txt`` and ``signoff_txffe_eco.txt``. The release run of the
ECO gave SIGNOFF FAIL with 30 checks passed, on the port buffer item alone,
which the release bars do not let stand open (``release_txffe_eco.txt``).

Three things failed on the way. The first version of the interface text said
that a request lowered again before E5 is never carried out. The new
``frontedges`` showed otherwise: a request that is still high on E4 is noted
on E3 and E4 and taken on E5 even if it falls before E5, in release 1.0 as
well for one first seen on E3 or E4. The host must hold ``reg_req`` until
``reg_ack`` in any case, so the text was corrected to the behaviour, the two cases now expect the
request to be taken, and new cases check the other side of the rule. The first recording of the ECO's
figures ran while no partition run was present, so sign-off counted the
partitions' power as zero (102.9 mW); the figure was recorded again after the
partition's run (171.0 mW). The first closing run stopped at once under
``make -j3``, because the partition's scan check did not wait for its
sign-off run and the stock flow's steps are not written to run side by side.
The check now waits, and the stock flow runs with ``-j1``.

Not checked: a release within the reset synchronizer's recovery time of an
edge, which the bench never places there, and the acknowledge's latency when
the core's reset ends after R0, for which the specification gives no count
and the bench uses its own bound of 8 ``core_clk`` plus 3 ``reg_clk`` cycles
after the release. How long ``reg_ack`` stays high for a request that the
host lowered before E5 is not specified either.
