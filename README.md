# Manganite-TXFFE

Manganite-TXFFE is the PAM4 pre-emphasis and stressed-eye FIR of a four-lane
224G BERT pattern generator. Each lane produces 96 PAM4 symbols per core cycle
at 1.107 GHz (106.25 GBd), from PRBS generators or user patterns, and two
half-lane partitions filter them with an eight-tap FIR into 48 8-bit samples
each per cycle, forwarded with their own clock to the two sub-DACs of an
interleaved DAC. The block is built in ASAP7 as a top level (`txffe`) with
eight hardened partitions (`ffe_half`) and 15 SRAMs. Release 2.0 adds a speed
grade for lanes at 112.5 GBd, with the core clock at 1.171875 GHz: the same
design, laid out again in the same outline and with the same pins. Release
2.1 gives both levels of the grade spare cells and adds per-lane error
insertion to its top as a metal-only ECO on them. Release 3.0 is a
low-power revision of the 106.25 GBd block, with release 1.1's function,
outline and pins, clock gates in front of every SRAM and on the top's
register groups, and both levels laid out again. Releases 2.2 and 3.1 mend
the register front end of the grade's error insertion top and of release
3.0's top, both laid out again.

![txffe layout](doc/txffe_layout.png)

The picture is the routed top of release 1.0's run (commit b29c5ad), with the eight
partitions along the bottom edge, the pattern memories along the top edge of
the arm, and the notch at the upper right. Release 1.1 adds one gate to it. [The routed partition](doc/ffe_half_layout.png)
and [its placement](doc/ffe_half_placement.png) are beside it, with the
grade's [routed top](doc/txffe_g112_layout.png) and [partition](doc/ffe_half_g112_layout.png),
the base of release 2.1 with its spare cells, built from commit 1421ab6, and
release 3.1's [routed top](doc/txffe_lp_layout.png), drawn from its release
run on commit 789241b, with release 3.0's
[partition](doc/ffe_half_lp_layout.png), drawn from its release run on
commit 1b3f31a and unchanged since.

## Releases 3.1 and 2.2

Releases 3.1 and 2.2 are commit 789241b, with the build rules of commits
ba10b4f and 3c47c37 for an empty build folder (below). They mend the register front end
of the two tops that are delivered, release 3.0's `txffe_lp` (release 3.1)
and the grade's error insertion top `txffe_g112_eco` (release 2.2), and keep
their function, outlines, pins and pin order. The front end's acknowledge
level and held read data follow the request level and no longer take the
core's reset, so an access that the core finished before its reset is
acknowledged once with its own data and never carried out again. A record
that `reg_ack` was shown survives a reset of either side alone, so a request
still held after its acknowledge is not taken again on E5. No request is
taken once the front end sees its reset, so none is taken on A1 or A2. The
`reg_clk` to `core_clk` bound is half a core period (450 and 420 ps), so that
the held request settles before C2 with both clocks' skew counted
(interface, Register port protocol; specification, Resets and Releases 2.2
and 3.1). The change is the patch in [eco/reg_port](eco/reg_port), applied to
both tops' copies of the sources. Releases 1.0, 1.1 and 2.0 keep release
1.1's front end and its one-period bound, and releases 2.1 and 3.0 as
delivered have it too.

The change adds three registers and alters the load terms of all 32 read
data registers, which synthesis had merged with the core's reset, so both
tops are laid out again from their RTL rather than changed on metal. Release
2.1's metal-only ECO scripts stay in eco/err_insert with their rules in
eco/err_insert/metal_eco.mk, which the build no longer includes; they last
ran in the build at commit a55ae33. The partitions do not change.

The front end's own testbench ([tests/reg_port](tests/reg_port)) cuts
acknowledged transfers with a core reset or a front end reset at their
minimum lengths, with the host lowering `reg_req` at each point that the
protocol allows, and keeps the cases that must still be answered. Every
fault case fails on both copies with the mend reversed (14 and 16 cases,
`make reg-port-fault`), and every run passes on both RTL copies and on both
netlists of each top. It also runs in sign-off's coverage and mutants checks
of both tops ([runs/reg_port.rst](runs/reg_port.rst)).

The figures below are those of the release run, made from a fresh clone of
commit 789241b with an empty build folder: `make -k -j4 THREADS=4 signoff`
built every release's layouts and ran the sign-off command on all eight
configurations and both pattern workload variants and the own checks on
their layouts, with at most three top runs at a time
([runs/reg_port.rst](runs/reg_port.rst)). In that clone the error insertion
top's layout, its sign-off (with `--record`), its own checks and the front
end testbench on its netlists were started by hand after the whole run.
`make handoff-lp` and `make handoff-g112` built 22 views each, which passed
their check, with release 1.1's pin order.

A whole run of commit 3c47c37 from a fresh clone with an empty build folder
(`make -k -j4 THREADS=4 signoff`) ran every step itself and ended with
status 0 after 185 minutes, with at most 33.6 GB of memory in use (sampled
every 30 s). Every configuration's verdict was the one below, every frozen
check passed (release 2.2's against the grade base's top, routed in the
same run), every record check found the figures within 2% of the record,
and `make handoff-lp` and `make handoff-g112` then passed with 22 views
each and release 1.1's pin order. A serial `make signoff` was not run
whole; its dry run (`make -n signoff`) makes every file that each sign-off
run reads before that run. The lock items were not applicable in that
clone, which held no lock for sign-off to compare with; CI runs them.

- `txffe_lp` (release 3.1) is not signed off: SIGNOFF OPEN, on the port
  buffer `tool:` row and on the levels item, which follows the partition's
  open power goal, as in release 3.0. Its goals passed (124.3 mW, at most
  125), as did its frozen check of release 1.1's ports, pins, pin order and
  outline, equivalence, gatesim, coverage (91.5% of lines, 93.7% of
  branches), mutants (30 of 30, control 20 of 20) and the other checks. Its
  figures were recorded by this first whole run of the new layout.
- `txffe_g112_eco` (release 2.2) is not signed off: SIGNOFF OPEN, on the port
  buffer `tool:` row alone, as release 2.1. Its frozen check keeps the
  grade base's ports, pins, pin order and outline, and its goals,
  equivalence with its RTL's synthesis, gatesim, coverage (91.4% of lines,
  93.5% of branches), mutants (30 of 30, control 20 of 20) and the other
  checks passed. Its figures were recorded by this first whole run of the
  new layout.
- `ffe_half_lp` keeps its verdict, SIGNOFF OPEN on its power goal (8.66 mW
  against 8.0), and `ffe_half` and `ffe_half_g112` SIGNOFF PASS. `txffe`,
  `txffe_eco` and `txffe_g112` stay SIGNOFF OPEN on the port buffer row
  alone. Their record checks compared their figures with the record and
  passed, with the constraints as edited for the mended tops.
- The own checks passed on the layouts of both releases in the release
  clone. The front end's testbench passed 6 of 6 runs on each netlist of
  both tops, and release 3.1's own testbench 9 of 9 on its RTL and both
  netlists, with its bad inputs failing as they must. The power targets of
  release 3.0 still hold at release 3.1 (pattern workload 120.4 mW, -27.5%;
  the top's own cells 14.58 mW, -11.3%).

| target | release 3.0 | release 3.1 | release 2.1 (ECO) | release 2.2 | check |
|---|---|---|---|---|---|
| sign-off setup at SS, bus at the pins | +15.8 ps | +15.8 ps | +13.5 ps | +13.5 ps |
| sign-off hold at FF | +6.5 ps | +6.4 ps | +7.8 ps | +9.4 ps |
| `reg_clk` to `core_clk` bound, worst slack at SS | 900 ps | 450 ps, +118.9 ps | 850 ps | 420 ps, +130.5 ps |
| flat setup at SS, hold at FF (own check) | +9.2 ps, +6.5 ps | +9.2 ps, +6.4 ps | +6.2 ps, +7.8 ps (base) | +6.2 ps, +9.1 ps |
| core_clk skew at SS and FF (own check) | 72.9 ps, 38.9 ps | 77.8 ps, 39.9 ps | 35.5 ps, 29.0 ps (base) | 44.3 ps, 41.0 ps |
| top cells, cell area | 39,669, 5,367 um2 | 39,899, 5,391 um2 | 39,249, 5,318 um2 | 39,376, 5,332 um2 |
| power on the locked workload | 124.2 mW | 124.3 mW | 180.3 mW | 180.4 mW |
| SLVT share of all cells, IR sum per rail (own checks) | 8.05%, 0.96% and 0.88% | 7.79%, 0.96% and 0.88% | 11.56%, 2.41% and 2.38% (base) | 11.69%, 2.41% and 2.38% |
| coverage of lines and branches, mutants | 91.5%, 93.7%, all caught | 91.5%, 93.7%, all caught | 91.4%, 93.5%, all caught | 91.4%, 93.5%, all caught |

## Release 3.0

Release 3.0 is commit 1b3f31a, a low-power revision of the 106.25 GBd
block: release 1.1's function, cycle for cycle, at 0.903 ns, in release
1.1's outline with its pins and pin order, laid out again at both levels with
the grade's spare clusters (specification, section Release 3.0). Its
configurations are `ffe_half_lp` and `txffe_lp`, which include the locked
limits of `ffe_half` and `txffe` and run release 1.1's testbench unchanged.
Its RTL change is the patch in [eco/lp](eco/lp), applied by its own rule to a
third copy of the sources made from release 1.1's: a library clock gate in
front of each of the 17 SRAM clock pins on the port's own enable, and 39
register clock gates at the top over 1,292 registers, each on its group's own
load conditions and reset. The partition's RTL does not change: the one group
that holds there (16 registers) would save about 13 uW and its gate took the
cell area over the 52.5% bound. Each SRAM gate is fed one level above the
nearest leaf of the register tree, which takes the gate's own delay out of
the SRAM pin's latency.

The work started from a breakdown of release 1.1's 171.0 mW into the four
parts that the sign-off command adds: the eight partitions at 8.51 mW (68.1),
the SRAMs by their views (48.0), the fixed adders of the limits (38.5) and
the top's own cells (16.45 mW), each level also by group and by unit
([runs/lp_power.rst](runs/lp_power.rst), `make power-breakdown`). The
record gives each measure's trials and saving. The SRAM gates took the SRAM
views from 48.0 to 2.0 mW on the locked workload, which reads no SRAM after
bring-up; a real macro with its enable low would not draw all of that, so
the logic's targets stand apart from it. The top's own cells fell from
16.45 to 14.48 mW (register gates, a tree of smaller buffers with BUFx6f
sink drivers, the gates' 0.07 mW and the spares' 0.12 mW included), and the
partition rose from 8.51 to 8.66 mW with the spare registers' leaves, after
four trees were tried.

The release run was made from a fresh clone of commit 1b3f31a with an empty
build folder: `make -k -j4 THREADS=4 signoff`, which built releases 1.0 and
1.1, release 2.1's base and ECO and release 3.0, ran the sign-off command on
all eight configurations and both pattern workload variants, the own checks
with their bad inputs on every release's layouts, release 3.0's power
targets, breakdown and own testbench on its RTL and both netlists, and
ended with status 0 in 157 minutes, with at most three top runs at a time and
35.9 GB of memory in use at the most
([runs/lp_closing31.rst](runs/lp_closing31.rst)). `make handoff-lp` followed
it, and its 22 views passed their check, with release 1.1's pin order. The
final DEFs of both levels of release 3.0 equal those of the whole run on
commit 45a4c34 whose figures `runs/signoff.csv` records, and its record
check compared them and passed.

- `ffe_half_lp` is not signed off: SIGNOFF OPEN, on its power goal alone
  (8.66 mW against 8.0), listed in signoff/pending with the four trees tried
  and what limits it. Every other check passed, the record check included.
- `txffe_lp` is not signed off: SIGNOFF OPEN, on the port buffer `tool:`
  row, whose reason holds here too, and on the levels item, which follows
  the partition's open goal. Its goals passed (124.2 mW on the locked
  workload, at most 125), as did its frozen check of release 1.1's ports,
  pins, pin order and outline, equivalence with the revision's synthesis,
  gatesim, coverage (91.5% of lines, 93.7% of branches), mutants (all
  caught) and its record check.
- Releases 1.0, 1.1 and 2.1 kept their verdicts and recorded figures: `ffe_half` and `ffe_half_g112` SIGNOFF PASS, and
  `txffe`, `txffe_eco`, `txffe_g112` and `txffe_g112_eco` SIGNOFF OPEN on the
  port buffer row alone, with their own checks at release 2.1's figures.

| power target | release 1.1 | release 3.0 | bound | result |
|---|---|---|---|---|
| top `power_mw`, locked workload | 171.0 mW | 124.2 mW | at most 125 mW | met (sign-off goal) |
| top `power_mw`, pattern workload | 166.1 mW | 120.3 mW (-27.6%) | at least 5% lower | met (own check) |
| top's own cells, locked workload | 16.45 mW | 14.48 mW (-12.0%) | at least 10% lower | met (own check) |
| partition `power_mw` | 8.51 mW | 8.66 mW | at most 8.0 mW | missed, open |
| of which: SRAM views, locked workload | 48.0 mW | 2.0 mW | given apart | |

Against release 1.1, the routed partition has 24,801 cells and 3,692.7 um2 of
cell area (24,194 and 3,620.9 um2; the spare clusters are 180 cells and
24.8 um2 of it), and the top 39,669 cells and 5,367.2 um2 (38,610 and
5,231.3 um2; 645 spare cells, 56 clock gates, and 953 hold buffers against 482
in release 1.0). The partition's cell area after the scan swap, spares included,
is 3,256.2 um2, 52.49% of the core box, within the 52.5% that the floorplan
check holds.

The first release run, on commit 68399ca
([runs/lp_closing30.rst](runs/lp_closing30.rst)), fed each SRAM gate at the
input of the nearest leaf, and the own clock tree check, which then left the
SRAM clock pins out, was extended after it: on that layout the pins arrived
368 to 398 ps at SS against 285 to 325 ps for the registers, a skew of
112.5 ps, over the 100 ps target. Commit 6bdfb90 feeds the gates one level
further up, and this release run is of that layout.

## Release 2.1

Release 2.1 is commit 9d9573d. It has two parts. The grade's base gives
both levels spare cells, so that a change after the base layers are made
needs metal masks alone, and the grade's configurations `ffe_half_g112` and
`txffe_g112` now build it. An ECO on the base's routed top then uses them
for per-lane error insertion: a write to `ERR_INSERT` (0x0009) inverts both
bits of symbol 1 of one word of each lane named (specification, sections
Spare cells, Error insertion and Release 2.1). Release 2.0's layouts, which
have no spares, are rebuilt from its own commit, 67c0f3f.

The base has 12 clusters of 15 cells in each partition (2 x 6, since the
plan's 2 x 7 would take the cell area over 52.5% of the core) and 43 over
the top's arm and corridor, placed after global placement as fixed cells,
with the spare registers balanced by the clock tree as sinks
([runs/g112_spares.rst](runs/g112_spares.rst)). The ECO,
`txffe_g112_eco`, maps the new logic onto 40 spare cells of 14 clusters by
query, and routes its 74 changed nets on M2 to M4 with every other wire held
([runs/g112_eco.rst](runs/g112_eco.rst)). Its RTL, model and testbench
changes are the patches in [eco/err_insert](eco/err_insert), applied to a
second copy of the sources made from release 1.1's. Its testbench adds the
error insertion test to the frontreset run (twelve runs, as the sign-off
command allows), which fails on release 1.1's RTL with 353 mismatching
samples (`make fault-err-insert`).

The release run was made from a fresh clone of commit 9d9573d with an empty
build folder (`make -j4 THREADS=4 signoff`, which builds releases 1.0 and
1.1, the base and the ECO, runs the sign-off command on all six
configurations and the own checks on release 1.0's, release 1.1's, the
base's and the ECO's layouts), with `make handoff-g112` after it. The first
invocation built every layout and passed both partitions, and the disk
filled during the tops' sign-off; `make signoff` was run again in the same
build folder, where it rebuilt nothing, and its runs give the verdicts below
([runs/g112_closing21.rst](runs/g112_closing21.rst)). It ended with status
2, because one sign-off run was killed (below), so its own checks of the
base and the ECO were run after it in the same clone. Later commits change
only the documents and the run records.

- The base's partition `ffe_half_g112` is signed off: SIGNOFF PASS, in the
  whole run and in the release run (`--release`).
- The base's top `txffe_g112` is not signed off: SIGNOFF OPEN, on the port
  buffer item alone, the `tool:` row whose reason holds at the base. Its
  frozen check keeps release 1.1's ports, pins, pin order and outline.
- The ECO `txffe_g112_eco` is not signed off: SIGNOFF OPEN, on the same
  item alone, its row carried to the ECO because the reason holds there.
  Its frozen check, goals, equivalence with the patched RTL's synthesis, RTL
  check, levels and record checks passed, and its testbench, with the error
  insertion test, passed on the RTL and on the synthesized and final
  netlists.
- The own checks pass on the base's and the ECO's layouts at 853 ps, with
  the spare registers among the clock tree's sinks. `make handoff-g112`
  built release 2.1's views from the ECO's top and the base's partition, and
  their pin order equals release 1.1's.
- Releases 1.0 and 1.1 were rebuilt in the same run, with final DEFs equal
  to their own runs': `ffe_half` SIGNOFF PASS and `txffe` SIGNOFF OPEN on
  the port buffer item alone, with their recorded figures. The sign-off of
  release 1.1's ECO, `txffe_eco`, was ended by the kernel for lack of memory
  in the second invocation and was started again on its own. The own checks
  on release 1.0's and 1.1's layouts, with their bad inputs, were not run in
  this release run, since `make` stopped after the kill; those layouts'
  final DEFs equal release 2.0's run, where they passed.

| ECO target | bound | result |
|---|---|---|
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 |
| base layers (the same cells in the same places, fill too) | unchanged | unchanged (frozen check) |
| wires and vias on V4 and M5 to M9 | unchanged | unchanged (frozen check, each layer) |
| clock tree (cells, places, sinks) | unchanged | unchanged (frozen check) |
| nets rerouted | at most 80 | 74 |
| ports, pins, pin order, outline | the base's | equal (frozen check); hand-off pin order equals release 1.1's |
| setup at SS, hold at FF, 853 ps | slack >= 0 | +13.5 ps, +7.8 ps (the base's); new paths +100.9 ps and +63.0 ps |
| static IR drop, DRC, LVS | the grade's | top 0.70% VDD and 0.62% VSS, partition 0.26% each, sum 0.96% and 0.88% | 2.11%, 0 violations, clean |
| equivalence with the patched RTL's synthesis, RTL check | pass | pass |

## Release 2.0

Release 2.0 is commit 67c0f3f. It is a speed grade of the block for lanes
at 112.5 GBd: `core_clk` and `fwd_clk0` to `fwd_clk7` run at 112.5 / 96 =
1.171875 GHz, and the grade is signed off at 853 ps. It has release 1.1's
RTL and testbench and its cycle behaviour, and release 1.x's outline,
floorplan, pins and pin order, so that it drops into the same place in the
chip (specification, section Speed grade 112.5 GBd). Every other target of
the specification stands. Its levels are the configurations `ffe_half_g112`
and `txffe_g112`, whose flow settings include release 1.x's and whose sign-off
configurations include their own locked limits. Releases 1.0 and 1.1 build
from the same checkout with their recorded figures. Later commits change only
the documents, the run records and the make rules that write the records.

The work started from a report. Release 1.1's layouts, timed flat at 853 ps,
failed on 86 endpoints by at most 17.2 ps (78 at the partition's edge 7, 6 at
the top's edge 3 and 2 in the table builder), and the partition synthesized
at 853 ps came out 1.05% larger after the scan swap than the fixed outline
can take ([runs/g112_measure.rst](runs/g112_measure.rst)). The grade therefore
keeps release 1.x's partition netlist, the top is synthesized at 853 ps, and
setup repair at both levels may only swap threshold voltages, remove buffers
and swap pins. Both levels met timing at the first layout with no cell
up-sized, so no ECO stage was needed. The partition's global routing then
ended 100 tracks over the adjusted capacity, traced to the main table's
fan-out, and with both tables in the table band it ends 19 over, not 0
([runs/g112_layout.rst](runs/g112_layout.rst)).

The release run was made from a fresh clone with an empty build folder
(`make -j4 THREADS=4 signoff`, which builds releases 1.0 and 1.1 and then the
grade, runs the sign-off command on all five configurations and the project's
own checks on release 1.0's, release 1.1's and the grade's layouts), with
`make handoff-g112` after it ([runs/g112_closing.rst](runs/g112_closing.rst)).

- The grade's partition `ffe_half_g112` is signed off: SIGNOFF PASS in the
  whole run and in the release run (`--release`).
- The grade's top `txffe_g112` is not signed off: SIGNOFF OPEN, 30 checks
  passed, on the port buffer item alone, a `tool:` row in
  [signoff/pending](signoff/pending) whose reason holds at the grade. Its
  frozen check keeps release 1.1's ports, pins, pin order and outline, and
  its levels and record checks passed.
- The own checks pass on the grade's layouts at 853 ps. `make handoff-g112`
  built and checked its 22 views, and its pin order equals release 1.1's.
- Releases 1.0 and 1.1, rebuilt in the same run, gave their recorded
  figures and the same final layouts: `ffe_half` SIGNOFF PASS, `txffe` and
  `txffe_eco` SIGNOFF OPEN on the port buffer item alone.

| grade target | limit | result at 853 ps |
|---|---|---|
| setup at SS, 0.853 ns | slack >= 0 | partition +8.2 ps (bus at its pins; +31.0 ps inside), top +14.3 ps, flat +8.1 ps |
| hold at SS and FF | slack >= 0 | partition +9.8 ps, top +6.5 ps, flat +6.5 ps (FF) | partition +9.2 ps, top +7.8 ps, flat +7.8 ps (FF) |
| longest crossing or reset bound | <= 0.85 ns | 0.85 ns |
| bus window, high time, lane pair | +/-45 ps, 45 to 55%, 60 ps | -25.6 to +36.9 ps, 50.79 to 51.44%, 50.9 ps |
| insertion, skew | 595 ps, 100 ps | 307.7 ps, 24.4 ps |
| SLVT share of all cells | <= 28% | 8.27% partition, 6.92% top, 8.05% total | 10.65% |
| static IR drop, summed | <= 3% per rail | top 0.70% VDD and 0.62% VSS, partition 0.26% each, sum 0.96% and 0.88% | 2.38% VDD, 2.34% VSS |
| partition cell area after the scan swap | <= release 1.x's 3,231.4 um2 | 3,256.2 um2 (52.49%), of which spares 24.8 um2 | 3,231.4 um2 (release 1.x's netlist) |
| outline, ports, pins, pin order | release 1.1's | equal (frozen check) |
| latency, spread, symbols per cycle | 8, 0, 96 | 8, 0, 96 |

## Release 1.1

Release 1.1 is commit 58105bb. It changes the register port alone: a
request that is high on the fifth `reg_clk` edge after a reset of the front
end (`reg_rst_n`), or on any later edge, is taken and acknowledged, also one
raised during the reset or held high through it. Release 1.0 took a request
only on a rising `reg_req`, so a four-phase host that kept `reg_req` high
through such a reset waited for `reg_ack` indefinitely (design review, R13).
An access whose acknowledge the reset cut is now carried out a second time
(Interface, Register port protocol). Nothing else changed. Later commits,
up to release 2.0's work (from 63056d2 on), change only the documents and the
run records.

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

The release 1.x column comes from the release 1.1 run on commit 58105bb:
sign-off figures from the whole runs of the partition and of the ECO, flat
figures from the own checks on the ECO's layout (`make checks`, on sign-off's
netlists and parasitics), and testbench figures from the ECO's run on the
patched copy. Release 1.0's top, rebuilt in the same run, gave the same
figures with one cell fewer, and its own testbench the same coverage and
mutant figures. Release 2.0's run on commit 67c0f3f rebuilt both and gave
the same figures again. The grade's column comes from release 2.1's closing
run (the base with spare cells), in the same way from the runs of
`ffe_half_g112` and `txffe_g112` and the own checks on their layouts;
release 2.0's figures for the grade without spares are in its own section
above, and the ECO's in release 2.1's, with release 2.2's top in its own
section. Release 3.1's column comes from its release run on commit 789241b,
from the whole runs of `ffe_half_lp` and `txffe_lp` and the own checks on
their layouts; release 3.0's figures are in its own section.

| target | limit | release 1.x at 903 ps | grade's base at 853 ps (release 2.1) | release 3.1 at 903 ps | check |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 | partition +6.3 ps (bus at its pins; +46.0 ps inside), top +14.0 ps, flat across both levels +6.2 ps | partition +6.3 ps (bus at its pins), top +13.5 ps, flat +6.2 ps | partition +9.2 ps, top +15.8 ps, flat +9.2 ps | sign-off slack at each level; own flat timing |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +9.3 ps, top +7.6 ps, flat +7.6 ps (FF) | partition +8.3 ps, top +7.8 ps, flat +7.8 ps (FF) | partition +9.8 ps, top +6.4 ps, flat +6.4 ps (FF) | sign-off slack; own flat timing |
| shift mode, setup and hold | slack >= 0 | flat +533.6 ps setup (SS), +7.6 ps hold (FF) | flat +536.5 ps setup (SS), +7.8 ps hold (FF) | flat +117.9 ps setup (SS), +6.4 ps hold (FF); the worst shift paths are now the register port's held request into the core under its 450 ps bound | own flat timing |
| core_clk insertion to any partition register | <= 595 ps | 311.0 ps SS, 193.3 ps FF | 312.5 ps SS, 192.0 ps FF | 326.2 ps SS, 200.2 ps FF | own clock tree check, flat |
| core_clk skew across the hierarchy | <= 100 ps | 44.6 ps SS, 32.7 ps FF | 35.5 ps SS, 29.0 ps FF, spare registers among the sinks | 77.8 ps SS, 39.9 ps FF, with the SRAM clock pins and the spare registers among the sinks (release 3.0: 72.9 ps SS; its first release run's layout: 112.5 ps SS, over the target) | own clock tree check, flat |
| bus against its fwd_clk, at the pins | +/-45 ps | -25.6 to +38.8 ps SS, -11.3 to +25.9 ps FF, all eight buses | -24.6 to +38.8 ps SS, -10.3 to +25.7 ps FF | -24.4 to +35.8 ps SS, -11.9 to +23.8 ps FF | own skew report, flat; the hand-off's report reads within 0.3 ps |
| fwd_clk high time | 45 to 55% | 50.74 to 51.13% | 50.63 to 51.24% | 50.70 to 51.17% | own skew report, flat |
| lane pair clock match, 5% OCV on the unshared paths | <= 60 ps | 49.7 ps SS, 27.9 ps FF (worst pair) | 48.3 ps SS, 25.9 ps FF | 49.7 ps SS, 26.1 ps FF | own skew report, flat |
| SLVT share of cells | <= 28% | 9.09% partition, 6.30% top, 8.62% total | 12.50% partition, 6.86% top, 11.56% total | 8.27% partition, 5.38% top, 7.79% total | own VT share check |
| static IR drop, both levels added, per rail | <= 3% | top 2.00% VDD and 1.97% VSS, partition 0.28% each, sum 2.28% and 2.25% | top 2.11% VDD and 2.08% VSS, partition 0.30% each, sum 2.41% and 2.38% | top 0.70% VDD and 0.62% VSS, partition 0.26% each, sum 0.96% and 0.88% | sign-off ir at each level; own sum. It rests on the SRAM powers that sign-off's power analysis takes from their typical Liberty views on the workload: 3.11 mW per 256x64, 3.78 mW per 128x64 and 3.11 mW for the 64x28 in release 1.x, each above the budgets, so the figure is an estimate on the high side |
| cells | about 234,000 | 232,162 (24,194 a partition, 38,610 top) | 233,673 (24,303 a partition, of which 180 spares; 39,249 top, of which 645 spares) | 238,307 (24,801 a partition, of which 180 spares; 39,899 top, of which 645 spares) | own VT share count of the routed netlists |
| partition cell area after the scan swap | grade: at most 52.5% of the core box (3,257 um2), spares included | 3,231.4 um2 (52.1%) | 3,256.2 um2 (52.49%), of which spares 24.8 um2; the base's bound is 52.5% of the core | 3,256.2 um2 (52.49%), of which spares 24.8 um2 | own floorplan check |
| outline | 130,200 um2 top, 6,600 um2 partition | 130,113.6 um2 and 6,595.4 um2 | the same, ports, pins and pin order equal release 1.1's | the same; ports, pins and pin order equal release 1.1's | sign-off goals and the grade's frozen check |
| pattern start to first sample | <= 11 cycles (grade: 8) | 8 | 8 | 8 | testbench workload, FIGURE |
| latency spread over the eight partitions | 0 cycles | 0 | 0 | 0 | testbench workload, FIGURE |
| symbols per lane per cycle | 96 | 96 | 96 | 96 | testbench workload, FIGURE |
| coverage of lines and branches | >= 90% | top 91.1% and 93.5%, partition 100% | top 91.4% and 93.5%, partition 100% | top 91.5% and 93.7% with the revision's and the front end's own testbenches beside the locked one, partition 100% | sign-off coverage |
| mutants caught | >= 85%, >= 70% in control | 30 of 30 and 20 of 20 at each level | 30 of 30 and 20 of 20 at each level | 30 of 30 and 20 of 20 at each level | sign-off mutants |
| power at TT on the workload | none | top 171.0 mW, with 8.51 mW in each partition | top 180.3 mW, with 8.92 mW in each partition | top 124.3 mW, with 8.66 mW in each partition (targets in the release 3.0 section; release 3.1's pattern workload 120.4 mW, -27.5%, and the top's own cells 14.58 mW, -11.3%, both met) | sign-off power |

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
- CI is back within its aim of 20 minutes (9.0 minutes in a dry run on a
  quiet machine, 15.9 beside two sign-off runs), with each configuration's checks in a job of their own
  and release 1.0's mutants left to the whole sign-off (see Continuous
  integration).

Open, in both grades unless named:

- Release 3.0's partition draws 8.66 mW against its target of 8.0 mW
  (release 1.1: 8.51 mW), after four trees (runs/lp_power.rst); its registers
  and logic load every cycle of its workload, power recovery finds no slack
  at 903 ps, and there is no cell area left for more gates. It is listed in
  signoff/pending, and the top's levels item follows it.
- Release 3.0's downsizing and threshold voltage measure saves nothing: the
  flow's power recovery after the tree changes no cell at either level,
  since the paths keep less slack than the repair holds back for the wires.
  The top has 953 hold buffers against release 1.0's 482 (1,382 in the
  first release run's layout, whose SRAM pins came later), and none was
  removed.
- Release 3.0's own testbench judges each gate through the quiet windows in
  which its memory or group is idle (exact counts of closed and open gates
  at each level, and each closed gate seen to open after them) and through
  function on the first access; it does not time the first access against
  the gate's opening edge. The gates of stopped lanes' generators and
  configuration stay open in idle windows, as their load conditions
  require. Eight of its nine runs pace `reg_clk` and `cap_clk` faster than
  their own periods (the gate test runs at both), and its netlist runs
  start from unknown values rather than sign-off's random starts.
- Release 3.0's corridor holds its table entry registers between writes
  where release 1.1 loaded them every cycle; no port differs, but a
  register-by-register comparison with release 1.1's netlist would flag those
  16 registers. Release 3.0's locked testbench alone reaches 93.4% of the
  top's branches against release 1.1's 93.5% (93.7% with its own testbench).
- The top's power of the pattern workload rests on one run of the locked
  testbench whose lanes play their pattern memories for about 900 of its
  133,000 cycles; the SRAM views charge every clock edge, so the SRAM gates'
  saving there is the views' and not a measured macro's.

- The top's port buffer item, a `tool:` row at `txffe`, `txffe_eco`,
  `txffe_g112`, `txffe_g112_eco` and `txffe_lp`. Its reason is true at every
  top, whose partitions drive every bus pin from their own BUFx4 port
  buffer, and each partition's own item passes. The item was run again in
  release 3.1's run with the sign-off command 1.6d and still counts the
  3,080 partition-driven ports.
- The register front end's testbench counts acknowledges and reads registers
  back, so a second table load or inserted error that raised no acknowledge
  would go unseen; its reset offsets are fixed rather than swept, and both
  resets together are tried with one overlap. Simulation has no wire delay,
  so a request taken just before A1, whose level races the reset state to
  the core, is not simulated; the design takes none once the reset has
  reached the front end, and sign-off bounds that path from the port.
- Sign-off's figure `max_delays_ns` reads 1.35 ns for release 3.1 and 1.27
  ns for release 2.2, the sum of the two bounds in the constraints (0.9 and
  0.45, 0.85 and 0.42); the longest bound is 0.9 and 0.85 ns, as before, and
  the sdc and constrained checks pass.
- Release 2.1's metal-only ECO scripts and its table of spare clusters
  (doc/spare_clusters.rst) were not run in this release; they last ran at
  commit a55ae33.
- Global routing of the grade's partition ends 23 tracks over the adjusted
  capacity on 23 gcell edges with the spare cells, not 0 (release 2.0's: 19
  on 19; release 1.x's: 3 on 3). Every edge still has free tracks, and
  detailed routing ends with no violation. No change was made for it in
  release 2.1 ([runs/g112_spares.rst](runs/g112_spares.rst)). The top's
  global routing ends 1 track over on 1 gcell edge, also with free tracks.
- The partition's spare grid is 2 x 6, not the plan's example of 2 x 7, so
  that the cell area stays within 52.5% of the core; a register is then
  within about 23 um of a cluster, not 21. The top's clusters are within
  about 31 um of every register.
- Release 2.1's ECO's pulse registers stood beside the decode and not, as the plan
  drew them, beside the lanes' word registers, because the decode ends late
  in the cycle (runs/g112_eco.rst). Their scan coverage was lost, as for any
  spare register put into service.
- The error insertion test cannot see an error inserted in or just after a
  core reset on the bus, since that reset clears the tables and every sample
  is then 128; for those accesses it checks the acknowledge, ERROR and that
  no stray error follows. A write carried out twice after a reset of the
  front end alone is seen only where `reg_clk` is faster than `core_clk`
  (the frontreset run), and the specification gives no edge for a write
  held through a core reset, so the test does not place that error. Its
  sample vectors cover eight taps, its error windows five to eight.
- The decode terms that release 2.1's ECO took from the netlist were found by
  simulating 384 random vectors; the sign-off command's equivalence and RTL
  checks proved the result. Release 2.2 is synthesized from its RTL.
- The SRAMs' timing and power views are typical only, so the paths into and
  out of them, their power and the drop that rests on it are estimates.
- Release 2.1's ECO's 12 testbench runs took 41 s together on a loaded machine,
  against the 40 s that keeps the netlist and mutant runs short; the error
  insertion test adds about 0.7 s to the frontreset run. No pacing change
  was made.
- The grade's narrowest margins are the top's hold at FF, +7.8 ps, and the
  partition's bus at its pins, +6.3 ps.
- Release 1.1's testbench, which the grade's base runs unchanged, does not
  place a `reg_rst_n` release within the reset synchronizer's recovery time
  of an edge, and for the acknowledge's latency when the core's reset ends
  after R0 it uses its own bound, since the specification gives no count.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | behavioural models of the SRAM macros |
| model/ | bit-exact reference model in Python |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors written by the model, with their generator (the err_* files by release 2.1's patched model) |
| constraints/ | SDC of both levels, modes func and shift, for both grades (`CORE_PERIOD_PS`) |
| flow/ | floorplan, power grid, placement, clock tree and routing settings and scripts; the grade's settings in flow/ffe_half_g112, flow/txffe_g112 and its make rules in flow/grade.mk; the spare cells in flow/common/spares.tcl; release 3.0's settings in flow/ffe_half_lp, flow/txffe_lp and its power recovery in flow/common/recover_power.tcl |
| tools/ | the make include and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configuration and limits of every configuration (both levels of release 1.x, release 1.1's ECO, both levels of the grade, the grade's error insertion top (release 2.2), both levels of release 3.1 and the pattern workload variants of releases 1.1 and 3.1), and the list of open items |
| eco/ | release 1.1: the RTL and testbench patches, the ECO script on the routed top and its make rules; eco/err_insert: release 2.1's RTL, model and testbench patches and its make rules, with release 2.1's metal-only ECO scripts and their rules (metal_eco.mk, outside the build); eco/lp: release 3.0's RTL and SRAM model patches and its make rules; eco/reg_port: the register front end's patch of releases 2.2 and 3.1 and its testbench's make rules |
| tests/lp/ | release 3.0's own testbench, gate census and four-state gate check; tests/faults/lp_bench holds the gating faults that it must catch |
| tests/reg_port/ | the register front end's own testbench (releases 2.2 and 3.1) |
| runs/ | table of runs and records of the runs that decided something |

## Continuous integration

CI (`.ci/run`) installs what it uses and runs `make -j4 ci`, the checks that
need no routed layout, each configuration's in a job of its own. A dry run
of `.ci/run` from a clean clone of commit 931b9d6 (releases 3.1 and 2.2, with
the register front end's testbench and the early check of the grade's error
insertion top) with an empty HOME passed in 15.5 minutes on an otherwise
quiet machine. CI's own run of commit a55ae33 took 16.1 minutes, and of commit c0dbe14
15.8 minutes. A dry run of `.ci/run` from a clean clone of commit
1b3f31a (release 3.0) with an empty HOME passed in 16.8 minutes on an
otherwise quiet machine; an earlier one of it beside a release run passed
in 57.3 minutes with the machine's memory full, and slowed that run until it
was stopped (runs/lp_closing31.rst). A dry run
of `.ci/run` from a clean clone of commit 8c26fe4 with an empty HOME passed
in 14.4 minutes on an otherwise quiet machine, within the aim of 20; one of
commit ae333fb took 19.4 minutes beside two sign-off runs. Release 2.1's dry
run took 16.1 minutes beside its six sign-off runs.

| configuration | CI runs | left out of CI, and why |
|---|---|---|
| the reference model | its tests, and the vectors it writes compared with tests/cases; the same for release 2.1's patched copy | |
| `ffe_half` | lock, design, testbench, coverage, mutants; flow through global placement with the floorplan check; equivalence of the placed netlist with the RTL; early sign-off of the placement | the checks of the routed layout, which `make signoff` runs |
| `txffe` (release 1.0) | lock, design, testbench, coverage; early sign-off of the synthesized netlist | mutants, because its RTL and testbench are frozen and release 1.1's patched copy of both runs them in `txffe_eco`; `make signoff` runs them |
| `txffe_eco` (release 1.1) | lock, design, testbench, coverage, mutants | early sign-off, because the ECO has no stage before its routed database, and the layout checks; `make signoff` runs them |
| `ffe_half_g112` | lock, design; flow through global placement with the spare cells and the floorplan check (boxes, cell area after the scan swap with spares, utilization, spares fixed and tied, spare flops apart from the chains) and its three bad inputs; early sign-off of the placement | testbench, coverage and mutants, because the base has release 1.1's RTL and testbench, which `txffe_eco` runs at 903 ps; `make signoff` runs them at 853 ps |
| `txffe_g112` | lock, design; early sign-off of the synthesized netlist | as for `ffe_half_g112` |
| `txffe_g112_eco` (release 2.2) | lock, design, testbench, coverage and mutants with the register front end's testbench beside the locked one; early sign-off of the synthesized netlist; the patched model's tests and vectors; the error insertion test on release 1.1's RTL, which must fail; the front end's testbench on the RTL and its bad inputs | the front end's testbench on the netlists and the layout checks, which `make signoff` runs |
| `ffe_half_lp` (release 3.0) | lock, design; flow through global placement with the spare cells and the floorplan check; early sign-off of the placement | testbench, coverage and mutants, because the partition's RTL and testbench are release 1.x's, which `ffe_half` runs; the layout checks, which `make signoff` runs |
| `txffe_lp` (release 3.1) | lock, design, testbench, coverage and mutants with the revision's own testbench and the register front end's beside the locked one; early sign-off of the synthesized netlist; the revision's own testbench on its RTL, its four-state gate check, and their bad inputs (release 1.1's copy, five gating faults, a gate without reset); the front end's testbench on the RTL and its bad inputs (both copies with the mend reversed) | the two own testbenches on the netlists and the layout checks, which `make signoff` runs |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Use

| command | what it does |
|---|---|
| `make ci` | the tests that CI runs, in the table below; `-j4` runs them side by side |
| `make placement` | synthesis and placement of the partition |
| `make grade` | the grade's layouts of both levels to GDS, with the partition's views and the top's abstract (`make grade-placement` stops the partition at global placement, with its floorplan check) |
| `make signoff` | every release from a clean checkout: both levels of release 1.0 to GDS, release 1.1's ECO, the grade's base of both levels and release 2.2's top, and release 3.1's levels; the sign-off command on all eight configurations and on both pattern workload variants; the own checks on every release's layouts with their bad inputs; release 3.1's power targets, breakdown and own testbench, and the register front end's testbench on the netlists of both mended tops. It stops at the start unless build/ has 45 GB free, and runs at most three top sign-offs at a time; `-j4` runs the rest side by side |
| `make checks` | the own checks on the last sign-off runs (`TOP_LEVEL` and `HALF_LEVEL` name the configurations, release 1.0's by default): flat timing in both modes at SS and FF, insertion and skew, the skew report, SLVT share, IR sum, scan shift through every chain, and a four-state run |
| `make handoff` | the hand-off views of both levels into build/handoff from their routed databases (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC of both modes, pin order, skew report), with a check of every view that is also run once on a copy with one view emptied; see [doc/integration.rst](doc/integration.rst) |
| `make eco` | release 1.1's layout: the patched copy of the sources in build/eco/src, its synthesis, and the ECO on release 1.0's routed top in build/txffe_eco |
| `make handoff-eco` | the hand-off views of release 1.1 into build/handoff_eco, from the ECO's layout and the partition's, with the same checks and a check that the pin order equals release 1.0's (and that check's bad input) |
| `make err-layout` | release 2.2's top: the second patched copy of the sources in build/eco_err/src, its synthesis and its layout in build/txffe_g112_eco, around the base's partition. Release 2.1's metal-only ECO (`make err-eco`) and the table of spare clusters that it took (`make doc/spare_clusters.rst`) last ran in the build at commit a55ae33; their rules are kept in eco/err_insert/metal_eco.mk |
| `make fault-err-insert` | the error insertion test on release 1.1's RTL, which must fail |
| `make handoff-g112` | the hand-off views of release 2.2 into build/handoff_g112, from its top and the base's partition, with the same checks and a check that the pin order equals release 1.1's |
| `make lp` | release 3.0's layouts of both levels: the third patched copy of the sources in build/lp/src, both levels to GDS with the partition's views and the top's abstract |
| `make lp-checks` | release 3.0's own testbench on its RTL, the four-state gate check and their bad inputs (`make lp-bench-synth` and `lp-bench-final` run the testbench on the netlists) |
| `make power-breakdown` | the power of releases 1.1 and 3.0 by group, unit and part, from their last sign-off runs; `make power-targets` checks the pattern workload's and the top's own cells' targets |
| `make handoff-lp` | the hand-off views of release 3.1 into build/handoff_lp, with the same checks and a check that the pin order equals release 1.1's |
| `make reg-port-bench` | the register front end's testbench on the RTL copies of releases 2.2 and 3.1; `make reg-port-fault` runs it on both copies with the mend reversed, where every fault case must fail, and `make reg-port-bench-netlist-lp` and `-err` on each top's netlists |
| `make picture` | the layout pictures in doc/ |
| `make excerpts RUN_COMMIT=C` | short excerpts of the last sign-off reports into runs/ |
| `make handoff-record RUN_COMMIT=C` | the skew report and pin order of the last hand-off into runs/ |
