# Manganite-TXFFE

Manganite-TXFFE is the PAM4 pre-emphasis and stressed-eye FIR of a four-lane
224G BERT pattern generator. Each lane produces 96 PAM4 symbols per core cycle
at 1.107 GHz (106.25 GBd), from PRBS generators or user patterns, and two
half-lane partitions filter them with an eight-tap FIR into 48 8-bit samples
each per cycle, forwarded with their own clock to the two sub-DACs of an
interleaved DAC. The block is built in ASAP7 as a top level (`txffe`) with
eight hardened partitions (`ffe_half`) and 15 SRAMs.

![txffe layout](doc/txffe_layout.png)

The picture is the routed top of release 1.0's run (commit b29c5ad), with the eight
partitions along the bottom edge, the pattern memories along the top edge of
the arm, and the notch at the upper right. Release 1.1 adds one gate to it. [The routed partition](doc/ffe_half_layout.png)
and [its placement](doc/ffe_half_placement.png) are beside it.

## Release 1.1

Release 1.1 is commit 58105bb. It changes the register port alone: a
request that is high on the fifth `reg_clk` edge after a reset of the front
end (`reg_rst_n`), or on any later edge, is taken and acknowledged, also one
raised during the reset or held high through it. Release 1.0 took a request
only on a rising `reg_req`, so a four-phase host that kept `reg_req` high
through such a reset waited for `reg_ack` indefinitely (design review, R13).
An access whose acknowledge the reset cut is now carried out a second time
(Interface, Register port protocol). Nothing else changed. Later commits
change only the documents and the run records.

The change was made as an ECO on release 1.0's routed top. The frozen RTL,
testbench and scripts are as they were, and `make` still builds release
1.0's layouts from them. The RTL and testbench changes are the patches in
[eco/](eco), which the build applies to a copy of the sources, and
[eco/eco.tcl](eco/eco.tcl) adds one gate ahead of the front end's request
sampler in the routed top, routes its three nets again and leaves the
partitions as built. The ECO has its own sign-off configuration,
[signoff/txffe_eco.toml](signoff/txffe_eco.toml), with the top's limits,
a frozen table whose start is release 1.0's routed top, and its own targets.

Its run was made from a fresh clone with an empty build folder (`make -j3
THREADS=4 signoff`, which builds release 1.0's layouts, then the ECO, runs
the sign-off command on all three configurations and the project's own checks
on release 1.0's and on the ECO's layouts), with `make handoff-eco` and
`signoff run signoff/txffe_eco.toml --release` beside it.

- The partition `ffe_half` is signed off: SIGNOFF PASS, with the same
  figures as in release 1.0's run.
- Release 1.0's top `txffe`, rebuilt from the frozen sources, gives SIGNOFF
  OPEN again, on the port buffer item alone, with the same figures as in
  release 1.0's run.
- The ECO `txffe_eco` is not signed off: SIGNOFF OPEN, 30 checks passed, on
  the same port buffer item alone (a `tool:` row in
  [signoff/pending](signoff/pending), carried to the ECO because its reason
  holds there unchanged). Its frozen, goals, levels and record checks
  passed. The release run (`--release`) gave SIGNOFF FAIL on that item
  alone, with 30 checks passed.
- The own checks pass on the ECO's layout with release 1.0's figures.
  `make handoff-eco` built and checked its 22 views, and its pin order and
  skew report equal release 1.0's.

| ECO target | bound | result |
|---|---|---|
| cells added | <= 1 | 1 (`eco_req_seen_gate`) |
| cells removed, resized, moved | 0 | 0, 0, 0 |
| nets rerouted | <= 3 | 3 |
| ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged (frozen check); the hand-off's pin order equals release 1.0's |
| testbench run `frontedges` of the patched copy | passes, and fails on release 1.0's RTL | passes; fails on release 1.0's RTL (89 errors), as does `minreset` (1) |

The record of the ECO is [runs/eco_front_reset.rst](runs/eco_front_reset.rst).

## Release 1.0

Release 1.0 is commit b29c5ad. Its run was made from a fresh clone with an
empty build folder: `make signoff` (both levels to GDS, the sign-off command
at both levels and the project's own checks with their bad inputs), `make
handoff`, and `signoff run ... --release` at both levels. The commits up to
release 1.1's work change only the documents, the run records, the report
excerpt script and a make target that copies the hand-off's skew report and
pin order into runs/. Release 1.1's run rebuilt release 1.0's layouts from
the frozen sources with the same sign-off figures.

- The partition `ffe_half` is signed off: SIGNOFF PASS in the whole run and
  in the release run.
- The top `txffe` is not signed off: SIGNOFF OPEN in the whole run and
  SIGNOFF FAIL in the release run, on one item alone, the port buffer item
  of its electrical check. That item is a `tool:` row in
  [signoff/pending](signoff/pending): the check cannot see the partitions'
  own port buffers, and the partition's own item stands in. Every other
  check of the top passed, its levels check on the partition's passing run.

The record of the run is [runs/closing.rst](runs/closing.rst), with
excerpts of the four reports beside it, the table of runs in
[runs/runs.rst](runs/runs.rst), the skew report in
[runs/skew_report.rst](runs/skew_report.rst) and the pin order in
[runs/txffe_pins.csv](runs/txffe_pins.csv).

## Targets and results

All figures come from the release 1.1 run on commit 58105bb: sign-off
figures from the whole runs of the partition and of the ECO, flat figures
from the own checks on the ECO's layout (`make checks`, on sign-off's
netlists and parasitics), and testbench figures from the ECO's run on the
patched copy. Release 1.0's top, rebuilt in the same run, gave the same
figures with one cell fewer, and its own testbench the same coverage and
mutant figures.

| target | limit | result | check |
|---|---|---|---|
| setup at SS, 5% OCV, 0.903 ns, 27 ps uncertainty | slack >= 0 | partition +6.3 ps (bus at its pins; +46.0 ps inside), top +14.0 ps, flat across both levels +6.2 ps | sign-off slack at each level; own flat timing |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +9.3 ps, top +7.6 ps, flat +7.6 ps (FF) | sign-off slack; own flat timing |
| shift mode, setup and hold | slack >= 0 | flat +533.6 ps setup (SS), +7.6 ps hold (FF) | own flat timing |
| core_clk insertion to any partition register | <= 595 ps | 311.0 ps SS, 193.3 ps FF | own clock tree check, flat |
| core_clk skew across the hierarchy | <= 100 ps | 44.6 ps SS, 32.7 ps FF | own clock tree check, flat |
| bus against its fwd_clk, at the pins | +/-45 ps | -25.6 to +38.8 ps SS, -11.3 to +25.9 ps FF, all eight buses | own skew report, flat; the hand-off's report reads within 0.2 ps |
| fwd_clk high time | 45 to 55% | 50.74 to 51.13% | own skew report, flat |
| lane pair clock match, 5% OCV on the unshared paths | <= 60 ps | 49.7 ps SS, 27.9 ps FF (worst pair) | own skew report, flat |
| SLVT share of cells | <= 28% | 9.09% partition, 6.30% top, 8.62% total | own VT share check |
| static IR drop, both levels added, per rail | <= 3% | top 2.00% VDD and 1.97% VSS, partition 0.28% each, sum 2.28% and 2.25% | sign-off ir at each level; own sum. It rests on the SRAM powers that sign-off's power analysis takes from their typical Liberty views on the workload: 3.11 mW per 256x64, 3.78 mW per 128x64 and 3.11 mW for the 64x28, each above the budgets of 3.0, 1.0 and 0.5 mW, so the figure is an estimate on the high side |
| cells | about 234,000 | 232,162 (24,194 a partition, 38,610 top) | own VT share count of the routed netlists |
| outline | 130,200 um2 top, 6,600 um2 partition | 130,113.6 um2 and 6,595.4 um2 | sign-off goals |
| pattern start to first sample | <= 11 cycles | 8 | testbench workload, FIGURE |
| latency spread over the eight partitions | 0 cycles | 0 | testbench workload, FIGURE |
| symbols per lane per cycle | 96 | 96 | testbench workload, FIGURE |
| coverage of lines and branches | >= 90% | top 91.1% and 93.5%, partition 100% | sign-off coverage |
| mutants caught | >= 85%, >= 70% in control | 30 of 30 and 20 of 20 at each level | sign-off mutants |
| power at TT on the workload | none | top 171.0 mW, with 8.51 mW in each partition | sign-off power |

The die is L-shaped, with a bounding box of 461.592 x 281.880 um (130,113.6
um2, within the outline of 130,200 um2 in the limits) and 106,684.6 um2 less
the notch. The partition's die is 52.02 x 126.80 um (6,595.4 um2, within
6,600). The RTL is frozen at commit f80ad8c (see the specification, section
RTL freeze).

Closed since the first full pass (commit 1bfd4db):

- The surviving mutant at the top (the first stage of the synchronizer that
  passes the register front end's reset to the core, stuck at 1) is caught
  by the testbench run `frontedges` (commit 9da10ee), which raises requests
  on each `reg_clk` edge around a reset of the front end alone. The
  specification now states which of them are taken
  ([runs/front_reset_mutant.rst](runs/front_reset_mutant.rst)).
- The partition's global routing overflow fell from 710 tracks at the first
  pass and 37 on 34 gcell edges at the end of global routing to 25 and 3,
  with the tap table registers placed at the middle of the top edge (commit
  6b4a90e, [runs/ffe_half_congestion.rst](runs/ffe_half_congestion.rst)).
- `make handoff` builds every hand-off view (commits ed14fb4 to aa07db8).
- A register request held high through a reset of the front end, raised
  during it, or first seen on the first or second `reg_clk` edge after it,
  is taken in release 1.1 (ECO, [runs/eco_front_reset.rst](runs/eco_front_reset.rst)).
  `reg_ack` on the first two edges of that reset, for a transfer that the
  core had carried out, is now tested.

Open:

- The top's port buffer item, a `tool:` row, as above.
- Global routing of the partition ends 3 tracks over the adjusted capacity
  on 3 gcell edges, not 0, at the lower edge of the table band. Each edge
  still has free tracks, and detailed routing ends with no violation. The
  top's global routing ends 1 track over on 1 gcell edge, also with free
  tracks and no violation after detailed routing.
- The SRAMs' timing and power views are typical only, so the paths into and
  out of them, their power and the drop that rests on it are estimates.
- The 12 testbench runs take 36 to 39 s together on a quiet machine, and 44
  to 47 s in runs beside other jobs, over the 40 s that keeps the netlist
  and mutant runs short. The margin is thin, at both levels and on the
  patched copy.
- Release 1.1's testbench does not place a `reg_rst_n` release within the
  reset synchronizer's recovery time of an edge, and for the acknowledge's
  latency when the core's reset ends after R0 it uses its own bound, since
  the specification gives no count.
- CI now also runs the patched copy's testbench, coverage and mutants. Dry
  runs of `.ci/run` from a clean clone took 24 minutes on a quiet machine
  (commit 5775e9c) and 27 beside a sign-off run, over the aim of 20. Most of
  the time is the mutants check of the three configurations.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | behavioural models of the SRAM macros |
| model/ | bit-exact reference model in Python |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors written by the model, with their generator |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | floorplan, power grid, placement, clock tree and routing settings and scripts |
| tools/ | the make include and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configuration and limits of both levels, and the list of open items |
| eco/ | release 1.1: the RTL and testbench patches, the ECO script on the routed top and its make rules |
| runs/ | table of runs and records of the runs that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Use

| command | what it does |
|---|---|
| `make ci` | the tests that CI runs: sign-off of the design, the testbench, its coverage and its mutants at both levels and on release 1.1's patched copy, the partition's flow through global placement with its checks, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make placement` | synthesis and placement of the partition |
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, then the ECO of release 1.1, the sign-off command on both levels and on the ECO, and the project's own checks (`make checks`) on release 1.0's and on the ECO's layouts, each also run once on a bad input (`make check-faults`); `-j3` runs the top's and the ECO's sign-off side by side |
| `make checks` | the own checks on the last sign-off runs: flat timing in both modes at SS and FF, insertion and skew, the skew report, SLVT share, IR sum, scan shift through every chain, and a four-state run |
| `make handoff` | the hand-off views of both levels into build/handoff from their routed databases (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC of both modes, pin order, skew report), with a check of every view that is also run once on a copy with one view emptied; see [doc/integration.rst](doc/integration.rst) |
| `make eco` | release 1.1's layout: the patched copy of the sources in build/eco/src, its synthesis, and the ECO on release 1.0's routed top in build/txffe_eco |
| `make handoff-eco` | the hand-off views of release 1.1 into build/handoff_eco, from the ECO's layout and the partition's, with the same checks and a check that the pin order equals release 1.0's (and that check's bad input) |
| `make picture` | the layout pictures in doc/ |
| `make excerpts RUN_COMMIT=C` | short excerpts of the last sign-off reports into runs/ |
| `make handoff-record RUN_COMMIT=C` | the skew report and pin order of the last hand-off into runs/ |
