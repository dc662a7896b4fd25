Release 3.0: the release run of the SRAM gate taps
==================================================

Release 3.0 as it stands is commit 1b3f31a, whose top feeds each SRAM gate
one level above the nearest leaf of its clock (commit 6bdfb90). The release
run was made on that commit from a fresh clone with an empty build folder,
with ``make -k -j4 THREADS=4 signoff`` and then ``make handoff-lp``, as for
the first release run (lp_closing30.rst). ``make signoff`` built every
release's layouts, ran the sign-off command on the eight configurations and
the two pattern workload variants, and ran every own check with its bad
inputs. The disk check found 87 GB free. It ended with status 0 after
2 h 37 min. At most three top sign-off runs ran at a time. The largest single
process held 12.0 GB, and the machine's memory in use, sampled every 15 s,
peaked at 35.9 GB of 47 GB. ``make handoff-lp`` ended with status 0 after
5 min, and the clone's tree was clean after both.

Two earlier starts of this run were stopped and are not release runs. The
first, on commit c48891c, found that the coverage and mutant builds of
``txffe_lp`` refused the gate census's new listing counter (an increment
inside a condition), which the simulator of the testbench runs had taken;
commit 1b3f31a moves it into its own statement. The second, on 1b3f31a, ran
beside a dry run of CI, the machine's memory filled, and the sign-off
command's routing rule check of ``ffe_half`` ran out of its 30 minutes; it
was stopped, and this run had the machine to itself.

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
``txffe_lp`` (3.0)        SIGNOFF OPEN, 29 passed                          electrical:port_buffers, levels
========================= ================================================ =======================

``txffe_lp``'s levels item follows the partition's open goal. Its record
check compared its figures with those in ``runs/signoff.csv`` (from the whole
run on commit 45a4c34) and passed. The final DEFs of both levels of release
3.0 equal those of that run. The figures of releases 1.0, 1.1 and 2.1 equal
their recorded ones to the recorded digits, their record checks passed, their
final DEFs equal those of main's working build, and their own checks gave
release 2.1's figures (flat setup +6.2 ps at SS, hold +7.6 and +7.8 ps at FF,
skew over the registers 44.6 and 35.5 ps at SS).

============================ ======================= ========================
figure                       ``txffe_lp``            ``ffe_half_lp``
============================ ======================= ========================
power_mw                     124.217                 8.6588
setup_slack_ns               0.015807                0.009245
hold_slack_ns                0.006532                0.009845
cell_area_um2                5367.19                 3692.66
wire_length_um               491608                  241033
synth_cells                  29129                   20326
timed_endpoints              34176                   11148
lines / branches covered     91.47% / 93.71%         100% / 100%
mutants caught               100% (control 100%)     100% (control 100%)
============================ ======================= ========================

Release 3.0's own checks, on the run's netlists and parasitics:

* flat timing: func setup +9.2 ps at SS, hold +6.5 ps at FF; shift setup
  +574.5 ps at SS, hold +6.5 ps at FF
* clock tree, with the SRAM clock pins and the spare registers among the
  sinks: insertion 324.4 ps at SS and 198.4 ps at FF; skew 72.9 ps at SS
  (from a spare register at 287.4 ps to the read clock pin of a capture SRAM
  at 360.2 ps) and 38.9 ps at FF. The SRAM pins arrive 331.3 to 360.2 ps at
  SS, 181.0 to 198.7 ps at FF
* bus at the pins: -24.4 to +35.8 ps at SS, -11.9 to +23.8 ps at FF; high
  time 50.70 to 51.12%; lane pair match 50.9 ps at SS, 27.3 ps at FF
* SLVT share 8.27% in the partition, 6.92% at the top, 8.05% in all, of
  238,077 cells (24,801 a partition, 39,669 at the top)
* IR drop summed over both levels: 0.955% on VDD and 0.876% on VSS
* scan shift through every chain of both levels, 26,044 registers
* four-state run: 424 clock gates, none with an unknown enable after reset;
  its bad input (a gate enabled by a register without reset) fails
* power targets: pattern workload 120.30 mW against 166.15 mW (-27.6%), top's
  own cells 14.48 mW against 16.45 mW (-12.0%); the bad input (release 1.1's
  runs in the revision's place) fails
* the revision's own testbench: 9 of 9 runs on the RTL, the synthesized
  netlist and the final netlists of both levels, the gate census finding 28
  top gates closed and 28 open, 360 partition gates closed and 8 open, and
  every closed gate opening after the quiet windows, on each; 7 of 7 on
  release 1.1's copy, whose gate census fails as it must; the SRAM check
  fails on release 1.1's copy; the census fails on both of its bad inputs
  (a gate held open, a gate held closed); five gating faults caught

The top has 953 hold buffers (1,382 in the first release run's layout, 482 in
release 1.0's), since the SRAM pins no longer come a gate's delay after the
registers.

``make handoff-lp`` wrote 22 views into build/handoff_lp, their check passed
and failed on its bad input (one view emptied), and their pin order equals
release 1.1's (which is release 1.0's, runs/txffe_pins.csv). Its skew report
is runs/txffe_lp_skew.txt; the sign-off excerpts of all eight configurations
are the runs/signoff_*.txt of this run, and the layout pictures in doc/ were
drawn from it.
