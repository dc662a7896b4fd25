Release 3.0: the first release run
==================================

This is the record of release 3.0's first release run, on commit 68399ca.
Its top had the SRAM gates fed at the leaf's input (below); the release run
of the SRAM gate taps, which is release 3.0 as it stands, is in
lp_closing31.rst.

The release run was made on commit 68399ca from a fresh clone with an empty
build folder, with ``make -k -j4 THREADS=4 signoff`` and then
``make handoff-lp``. The disk check found 62 GB free. ``make signoff`` built
every release's layouts, ran the sign-off command on the eight
configurations and the two pattern workload variants, and ran every own
check with its bad inputs. It ended with status 0 after 2 h 24 min. At most
three top sign-off runs ran at a time. The largest single process held
12.1 GB, and the machine's memory in use, sampled every 15 s, peaked at
33.7 GB of 47 GB.

========================= ================================================ =======================
configuration             verdict                                          open items
========================= ================================================ =======================
``ffe_half``              SIGNOFF PASS, 28 passed
``txffe`` (1.0)           SIGNOFF OPEN, 29 passed                          electrical:port_buffers
``txffe_eco`` (1.1)       SIGNOFF OPEN, 30 passed                          electrical:port_buffers
``ffe_half_g112`` (2.1)   SIGNOFF PASS, 29 passed
``txffe_g112`` (2.1)      SIGNOFF OPEN, 30 passed                          electrical:port_buffers
``txffe_g112_eco`` (2.1)  SIGNOFF OPEN, 30 passed                          electrical:port_buffers
``ffe_half_lp`` (3.0)     SIGNOFF OPEN, 28 passed                          goals:power_mw
``txffe_lp`` (3.0)        SIGNOFF OPEN, 28 passed                          electrical:port_buffers, levels
========================= ================================================ =======================

The final DEFs of releases 1.0, 1.1 and 2.1 (both levels, the ECOs
included) are equal to those of release 2.1's run, and their own checks gave
release 2.1's figures (flat setup +6.2 ps at SS, hold +7.6 and +7.8 ps at
FF). ``txffe_lp``'s levels item follows the partition's open goal.
``txffe_lp``'s record check was not compared: its first whole run wrote its
17 figures, because the power check counts the partitions only in a whole
run. The top's layout changed on main after the release (the SRAM gates'
taps, below), so those figures are kept here, and ``runs/signoff.csv`` holds
those of main's top from its own whole run.

============================ ======================= ========================
``txffe_lp`` figure          recorded by the run     ``ffe_half_lp``
============================ ======================= ========================
power_mw                     124.218                 8.6588
setup_slack_ns               0.015817                0.009245
hold_slack_ns                0.00496                 0.009845
cell_area_um2                5403.64                 3692.66
wire_length_um               494471                  241033
synth_cells                  29129                   20326
timed_endpoints              34176                   11148
============================ ======================= ========================

Release 3.0's own checks, on the run's netlists and parasitics:

* flat timing: func setup +9.2 ps at SS, hold +5.0 ps at FF; shift setup
  +580.4 ps at SS, hold +5.0 ps at FF
* clock tree: insertion 325.0 ps at SS and 198.5 ps at FF, skew 39.5 and
  40.2 ps over the registers, the spare registers among them
* bus at the pins: -24.4 to +35.8 ps at SS, -11.9 to +23.8 ps at FF; high
  time 50.68 to 51.11%; lane pair match 50.7 ps at SS, 27.1 ps at FF
* SLVT share 8.27% in the partition, 6.38% at the top, 7.96% in all, of
  238,452 cells (24,801 a partition, 40,044 at the top)
* IR drop summed over both levels: 0.955% on VDD and 0.876% on VSS
* scan shift through every chain of both levels, 26,044 registers
* four-state run: 424 clock gates, none with an unknown enable after reset;
  its bad input (a gate enabled by a register without reset) fails
* power targets: pattern workload 120.31 mW against 166.15 mW (-27.6%), top's
  own cells 14.48 mW against 16.45 mW (-12.0%); the bad input (release 1.1's
  runs in the revision's place) fails
* the revision's own testbench: 8 of 8 runs on the RTL, the synthesized
  netlist and the final netlists of both levels; 7 of 7 on release 1.1's
  copy, whose gate census fails as it must; the SRAM check fails on release
  1.1's copy; five gating faults caught

``make handoff-lp`` wrote 22 views into build/handoff_lp, their check passed
and failed on its bad input, and their pin order equals release 1.1's (which
is release 1.0's, runs/txffe_pins.csv). The skew report of the hand-off is
runs/txffe_lp_skew.txt.

After the run
-------------

The plan counts the SRAM clock pins in the skew. The own clock tree check
left macros out, so it was extended (``CLOCK_TREE_SRAMS=1``, commit 05b8032)
and run on the release run's layouts:

====== ============================= ============================= =========
corner registers (min to max)        SRAM pins (min to max)        skew
====== ============================= ============================= =========
SS     285.5 to 325.0 ps             368.0 to 398.0 ps             112.5 ps
FF     158.2 to 198.5 ps             199.2 to 217.1 ps             58.9 ps
====== ============================= ============================= =========

Each SRAM gate was fed at the input of the nearest leaf of its clock, so its
own delay, about 80 ps at SS for an ICGx2 into the SRAM pin, came on top of
a leaf's latency. Commit 6bdfb90 feeds it one level further up. On the
working build (the same partition, the top rebuilt) sign-off's slack, clock
and power checks alone gave setup +15.8 ps and hold +6.5 ps, the top's own
power unchanged, and the own flat check gave a skew of 72.9 ps at SS and
38.9 ps at FF with the SRAM pins counted (SRAM pins 331.3 to 360.2 ps at SS).
A whole sign-off run of main's working build at commit 45a4c34 (``make -k -j3
signoff-txffe_lp``, which ran the partition's whole run again, then the
top's with ``--record``) gave ``ffe_half_lp`` SIGNOFF OPEN on its power goal
and ``txffe_lp`` SIGNOFF OPEN on the same two items as the release run
(port buffers, levels), with 124.2 mW, setup +15.8 ps and hold +6.5 ps. Its
figures are now in ``runs/signoff.csv``. The own checks on that layout
(``CLOCK_TREE_SRAMS=1``) all pass: flat setup +9.2 ps at SS, hold +6.5 ps at
FF, skew 72.9 ps at SS and 38.9 ps at FF with the SRAM pins counted, SLVT
8.05% of 238,077 cells, IR sum 0.955% and 0.876%, scan shift through every
chain. That layout has had no release run: release 3.0 is the run above.
