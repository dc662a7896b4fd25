Register front end mend (releases 2.2 and 3.1)
==============================================

Cause
-----

Release 1.1's front end, which every later top carried, broke the
four-phase protocol in two reset cases and rested two of its crossing's
promises on timing that nothing checked:

* The core's reset cleared the acknowledge level and the held read data
  while the front end still drove its request level, which it lowered only
  on the edge that sampled ``reg_req`` low. A core reset just after the
  front end had caught the acknowledge made the core carry the access out
  again on the reset state, and a read in that window returned 0.
* A reset of the front end made a ``reg_req`` still held after its
  acknowledge look like a new rise, so it was taken again on E5 with
  whatever was then on the bus.
* A request taken on A1 or A2 raced the front end's reset state to the core
  through a separate synchronizer.
* The ``reg_clk`` to ``core_clk`` bound of one period left about 3 ps for
  the skews of both clocks, since the core copies the held request last on
  C2.

Fix
---

The patch ``eco/reg_port/reg_if.patch`` is applied to the revision's copy of
the sources and to the grade's error insertion copy. The acknowledge level
and held read data follow the request level alone. A record that
``reg_ack`` was shown, cleared when ``reg_req`` is sampled low, survives a
reset of either side alone and is cleared by both together, as at power-up.
The front end takes no request once the reset's asynchronous level has
reached it. The bound from ``reg_clk`` to ``core_clk`` is half a period for
the two tops (450 and 420 ps). Both tops are laid out again from their RTL.

Three versions of the patch were tried in the working build before the
release run, each against the locked testbench, sign-off's coverage and
mutants checks and the front end's own testbench:

============ ======================================================== ===============================================================
version      change                                                   result
============ ======================================================== ===============================================================
first        acknowledge level and read data cleared by the front     locked testbench 15 of 17 on both tops: ``frontedges``, "a read
             end's reset state; record without any reset              with reg_rst_n asserted after R0 + 1 (reg_clk 10000 ps) gives
                                                                      00000000 on A1, expected 03730012"; ``minreset`` with random
                                                                      starts, "no reg_ack for the request held through the first
                                                                      reset", since the record came up set
1728cde      both follow the request level; record cleared by the     locked testbench 17 of 17 and mutants 100% on both tops; a core
             core's reset, synchronized into ``reg_clk``              reset alone between an acknowledge and a later front end reset
                                                                      would let the held request be taken again (seen by reasoning)
fed5955      record cleared only while both resets are seen           locked testbench 17 of 17 on both; ``txffe_lp`` mutants 30 of 30,
                                                                      control 19 of 20: the term that lets both resets clear the record,
                                                                      stuck at 1, survived; the case ``keep_both_resets_held``
                                                                      (45f6f2b) fails on that mutant
============ ======================================================== ===============================================================

The front end's testbench
-------------------------

``make reg-port-bench`` and ``make reg-port-fault`` on commit 45f6f2b:

==================================== ============== ==============================================================
input                                runs           result
==================================== ============== ==============================================================
release 3.1's RTL copy               6              6 pass
release 2.2's RTL copy               6              6 pass
release 3.0's RTL (mend reversed)    core, front    14 of 14 fault cases fail with their expected lines, keep passes
release 2.1's RTL (mend reversed)    core, front    16 of 16 fault cases fail with their expected lines, keep passes
both synthesized netlists            6 each         6 pass (first layouts of fed5955)
==================================== ============== ==============================================================

Lines from the runs on release 3.0's RTL::

    ERROR core_lower0_50ps: LANE_SEED0 after the core reset: 0011 reads 01234567, expected 7fffffff
    ERROR core_lower1_50ps: reg_ack fell while reg_req was high
    ERROR core_read_id: read 0000 cut by the core reset gives 00000000, expected 54584645
    ERROR front_read_e4_e5: reg_ack rose with reg_req low
    ERROR front_read_e4_e5: CONTROL after the front end reset: 0002 reads 0000000f, expected 00000000

At 2.5 ns some core cases pass on the reversed copies (the repeat then
lands before the register is read), so only the 10 ns runs are fault runs.
The cases that lower ``reg_req`` before E4 are not faults of the old front
end and pass on both.

Layouts
-------

Both tops were laid out again from their RTL by the flow of releases 3.0 and
2.1's base, whose settings changed only by the register port's bound. The
layouts of the final patch met setup and hold at sign-off, so no ECO stage
was needed. The release run on commit 789241b (fresh clone, empty build folder,
``make -k -j4 THREADS=4 signoff``) gave, against the releases they replace:

======================================== =============== =============== =============== ===============
figure                                   release 3.0     release 3.1     release 2.1     release 2.2
======================================== =============== =============== =============== ===============
sign-off setup at SS (bus at the pins)   +15.8 ps        +15.8 ps        +13.5 ps        +13.5 ps
sign-off hold at FF                      +6.5 ps         +6.4 ps         +7.8 ps         +9.4 ps
register port bound, worst slack at SS   900 ps, n/a     450 ps, +118.9  850 ps, n/a     420 ps, +130.5
top cells, cell area                     39,669, 5,367   39,899, 5,391   39,249, 5,318   39,376, 5,332
power on the locked workload             124.2 mW        124.3 mW        180.3 mW        180.4 mW
flat setup at SS, hold at FF             +9.2, +6.5 ps   +9.2, +6.4 ps   +6.2, +7.8 ps   +6.2, +9.1 ps
skew at SS and FF                        72.9, 38.9 ps   77.8, 39.9 ps   35.5, 29.0 ps   44.3, 41.0 ps
verdict                                  OPEN            OPEN            OPEN            OPEN
======================================== =============== =============== =============== ===============

Release 2.1's flat and skew figures are its base's, on whose routed top its
ECO changed no clock or bus wire. The register port bound's slack is that of
the worst path in shift mode,
where the held request into the core is the worst setup path at SS
(``hold_addr[11]`` to ``acc_addr[11]`` in release 3.1). Both verdicts stay
OPEN for the reasons that releases 3.0 and 2.1 gave: the port buffer
``tool:`` row at both tops, and at release 3.1 the levels item, which
follows the partition's power goal. Release 2.2's own checks ran in the
release clone after its sign-off, with the same figures as in the working
build, whose final DEF of that top equals the release run's.

In the release clone the error insertion top's layout (``make
err-layout``), its sign-off with ``--record``, its own checks and the front
end testbench on its netlists (6 of 6 runs on each) were started by hand
after the whole run, and ``make handoff-lp`` and ``make handoff-g112`` then
passed with 22 views each and release 1.1's pin order.

A whole run of commit 3c47c37 from a fresh clone with an empty build folder
(``make -k -j4 THREADS=4 signoff``) ran every step itself: status 0 after
185 minutes, at most 33.6 GB of memory in use (sampled every 30 s). Its
verdicts were those of the table, every frozen check passed (release 2.2's
against the grade base's top routed in the same run), every record check
found the figures within 2% of the record, the front end testbench passed
6 of 6 runs on each netlist of both tops and release 3.1's own testbench 9
of 9 on its RTL and both netlists, and both hand-offs passed with 22 views
each and release 1.1's pin order. A serial ``make signoff`` was not run
whole; its dry run (``make -n signoff``) makes every file that each
sign-off run reads before that run.

Unchecked
---------

* Simulation has no metastability and no wire delay, so the order of the
  request and the reset state at the core for a request taken just before
  A1 is not simulated. The design takes no request once the reset reaches
  the front end, and sign-off bounds that path from the port.
* The testbench counts acknowledges and reads registers back. A second table
  load or inserted error that raised no acknowledge would go unseen, and the
  reset offsets are fixed (0.05 and 2 ns after the edge for the core reset,
  0.3 ns for the front end's), not swept.
* The case with both resets together uses one overlap, both falling
  together with the core's released first.
