# Manganite-TXFFE

Manganite-TXFFE is the PAM4 pre-emphasis and stressed-eye FIR of a four-lane
224G BERT pattern generator. Each lane produces 96 PAM4 symbols per core cycle
at 1.107 GHz (106.25 GBd), from PRBS generators or user patterns, and two
half-lane partitions filter them with an eight-tap FIR into 48 8-bit samples
each per cycle, forwarded with their own clock to the two sub-DACs of an
interleaved DAC. The block is built in ASAP7 as a top level (`txffe`) with
eight hardened partitions (`ffe_half`) and 15 SRAMs.

![txffe layout](doc/txffe_layout.png)

The picture is the routed top of sign-off run 4 (commit 1bfd4db), with the eight
partitions along the bottom edge, the pattern memories along the top edge of
the arm, and the notch at the upper right. [The routed partition](doc/ffe_half_layout.png)
and [its placement](doc/ffe_half_placement.png) are beside it.

## Targets and results

The partition `ffe_half` is signed off: its whole sign-off run 4 gave
SIGNOFF PASS at commit 1bfd4db, on a layout built with `make` from a clean
build folder. The top `txffe` is not signed off: its whole run 4 at the same
commit, on the partition's run, gave SIGNOFF OPEN: 28 checks passed, and the
only open item is the port buffer item of its electrical check, which the
check cannot judge here because it does not see the partition's own port
buffers (see [signoff/pending](signoff/pending)). The project's own checks across
both levels pass on the same layouts (`make checks` at commit 1bfd4db).
Excerpts of both reports are in [runs/](runs/signoff_txffe.txt), and the
runs are listed in [runs/runs.rst](runs/runs.rst). In the table, sign-off
figures come from the two runs 4 and the own checks' figures from `make
checks`, all at commit 1bfd4db; the testbench figures come from the top's
run 4.

| target | limit | result | check, run |
|---|---|---|---|
| setup at SS, 5% OCV, 0.903 ns, 27 ps uncertainty | slack >= 0 | partition +12.4 ps, top +19.4 ps, flat across both levels +12.3 ps | sign-off slack at each level; own flat timing |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +8.9 ps, top +8.0 ps, flat +8.1 ps (FF) | sign-off slack; own flat timing |
| shift mode, setup and hold | slack >= 0 | flat +588.8 ps setup (SS), +8.1 ps hold (FF) | own flat timing |
| core_clk insertion to any partition register | <= 595 ps | 315.0 ps SS, 197.4 ps FF | own clock tree check, flat |
| core_clk skew across the hierarchy | <= 100 ps | 30.5 ps SS, 29.8 ps FF | own clock tree check, flat |
| bus against its fwd_clk | +/-45 ps | -28.9 to +32.7 ps SS, -13.4 to +21.6 ps FF, all eight buses | own skew report, flat |
| fwd_clk high time | 45 to 55% | 50.7 to 51.3% | own skew report, flat |
| lane pair clock match, 5% OCV on the unshared paths | <= 60 ps | 50.0 ps SS, 27.6 ps FF (worst pair) | own skew report, flat |
| SLVT share of cells | <= 28% | 9.11% partition, 5.89% top, 8.58% total | own VT share check |
| static IR drop, both levels added, per rail | <= 3% | top 2.00% VDD and 1.97% VSS, partition 0.28% and 0.30%, sum 2.28% and 2.27% | sign-off ir at each level; own sum |
| cells | about 234,000 | 236,906 (24,803 a partition, 38,482 top) | own VT share count of the routed netlists |
| pattern start to first sample | <= 11 cycles | 8 | testbench workload, FIGURE |
| latency spread over the eight partitions | 0 cycles | 0 | testbench workload, FIGURE |
| symbols per lane per cycle | 96 | 96 | testbench workload, FIGURE |
| coverage of lines and branches | >= 90% | top 91.1% and 93.5%, partition 100% | sign-off coverage |
| testbench runs, total time | 12 runs, under 40 s | 12 runs, 35.8 s | sign-off bench, top run 4 |

The die is L-shaped, with a bounding box of 461.592 x 281.880 um (130,113.6
um2) and 106,684.6 um2 less the notch. The RTL is frozen at commit f80ad8c
(see the specification, section RTL freeze): an RTL change now needs a
reason from a report, a review or a failing test.

What is open:

- The top's port buffer item (a `tool:` row in [signoff/pending](signoff/pending)).
  The partition's own electrical check, which sees the port buffers, passes
  and stands in.
- One mutant survives at the top: the first stage of the synchronizer that
  passes the register front end's reset to the core, stuck at 1. It shows
  only when a request level is left high at power-up while the core leaves
  its reset before the front end. The minimum-reset run starts from a random
  state, and none of the eight random start states tried with the four-state
  simulator gave a request that the testbench sees.
- The SRAMs' timing views are typical only, so the figures that rest on them
  (their paths and their share of power and drop) are estimates.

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
| runs/ | table of runs and records of the runs that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Use

| command | what it does |
|---|---|
| `make ci` | the tests that CI runs: sign-off of the design, the testbench, its coverage and its mutants at both levels, the partition's flow through global placement with its checks, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make placement` | synthesis and placement of the partition |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at both levels and the project's own checks (`make checks`), each also run once on a bad input (`make check-faults`) |
| `make checks` | the own checks on the last sign-off runs: flat timing in both modes at SS and FF, insertion and skew, the skew report, SLVT share, IR sum, scan shift through every chain, and a four-state run |
| `make handoff` | the hand-off views of both levels into build/handoff from their routed databases (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC of both modes, pin order, skew report), with a check of every view that is also run once on a copy with one view emptied; see [doc/integration.rst](doc/integration.rst) |
| `make picture` | the layout pictures in doc/ |
| `make excerpts RUN_COMMIT=C` | short excerpts of the last sign-off reports into runs/ |
