# Manganite-TXFFE

Manganite-TXFFE is the PAM4 pre-emphasis and stressed-eye FIR of a four-lane
224G BERT pattern generator. Each lane produces 96 PAM4 symbols per core cycle
at 1.107 GHz (106.25 GBd), from PRBS generators or user patterns, and two
half-lane partitions filter them with an eight-tap FIR into 48 8-bit samples
each per cycle, forwarded with their own clock to the two sub-DACs of an
interleaved DAC. The block is built in ASAP7 as a top level (`txffe`) with
eight hardened partitions (`ffe_half`) and 15 SRAMs.

![ffe_half placement](doc/ffe_half_placement.png)

The picture is the placed partition of commit e0f573b.

## Targets and results

Not signed off as a whole. The partition `ffe_half` is signed off: its whole
sign-off run gave SIGNOFF PASS on the layout of commit 2575500 with the RTL
and testbench of commit 2c2b6b6. The top `txffe` has been routed with timing
met in its own sign-off subsets (layout of commit 9ea1968), but no whole
sign-off run of the top, and none of the project's flat checks across both
levels, has been made yet. The testbench figures come from the bench check
at commit 2c2b6b6.

| target | limit | result | level, run |
|---|---|---|---|
| setup at SS, 5% OCV, 0.903 ns, 27 ps uncertainty | slack >= 0 | +12.4 ps partition, +19.4 ps top | sign-off slack, each level (top: subset run) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.9 ps partition (FF), +4.9 ps top (FF) | sign-off slack, each level |
| core_clk insertion to any partition register | <= 595 ps | about 301 to 327 ps at SS (estimate from the top's tree and the partition's views) | flat check not yet run |
| core_clk skew across the hierarchy | <= 100 ps | partition 15.5 ps alone; across the hierarchy not measured | flat check not yet run |
| SLVT share of cells | <= 28% | 9.1% partition; top and total not measured | own script, partition |
| pattern start to first sample | <= 11 cycles | 8 | testbench workload |
| latency spread over the eight partitions | 0 cycles | 0 | testbench workload |
| symbols per lane per cycle | 96 | 96 | testbench workload |
| static IR drop, both levels added, per rail | <= 3% | partition 0.30% (VSS), top not run | sign-off ir, partition |
| bus against fwd_clk at both corners | +/-45 ps | partition alone: -29.5 to +32.4 ps at SS, -13.6 to +21.5 ps at FF | partition's own one-corner sessions; skew report not yet run |
| fwd_clk high time | 45 to 55% | 50.5% (partition alone) | partition's own sessions |
| lane pair clock match | <= 60 ps | trunk to the eight partition pins matched within 1.4 ps at SS (top) | skew report not yet run |

The open items are listed in [signoff/pending](signoff/pending).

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
| `make ci` | the tests that CI runs: sign-off of the design, the testbench and its mutants at both levels, the partition's flow through global placement with its checks, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make placement` | synthesis and placement of the partition |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at both levels and the project's own checks |
