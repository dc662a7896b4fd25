Integration notes
=================

``txffe`` is delivered as one L-shaped hard block with the eight ``ffe_half``
partitions inside it. The clock synthesizer of the instrument occupies the
notch at the upper right, and ``core_clk`` enters at the notch's inner corner.
The DAC sits below the bottom edge, where each partition drives its 384 data
bits and its forwarded clock directly above its sub-DAC.

Outline and placement
---------------------

The block is placed in orientation R0. Its bounding box is 461.592 x
281.880 um, and the notch takes the corner above y = 154.980 um and right of
x = 276.966 um (184.626 x 126.900 um). The abstract obstructs the L alone, on
M1 to M9 and the implant layers, so the notch is free on every layer. Note
that the macro's SIZE is still the bounding box, so a placer that takes SIZE
as the footprint must be told that the synthesizer may occupy the notch.

The partitions ``u_half0`` to ``u_half7`` stand along the bottom edge in lane
order, at a pitch of 57.024 um, and bus N leaves directly below ``u_halfN``.
Partitions 2k and 2k+1 carry the even and odd samples of lane k.

Pins
----

Every signal port is a pin of 0.024 by 0.2 um on the die's edge.
``txffe_pins.csv`` gives each port with its direction, edge, layer and
centre, in order along its edge, and the supply straps from left to right.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - order
   * - capture port and ``cap_rst_n``
     - left
     - M4
     - from y = 199.548 um down, beside the capture memories
   * - register port and ``reg_rst_n``
     - left
     - M4
     - from y = 188.892 um down
   * - ``core_rst_n`` and the scan ports
     - left
     - M4
     - from y = 147.516 um down to 141.276 um
   * - ``dac0_data`` to ``dac7_data``
     - bottom
     - M5
     - bus N under ``u_halfN``, bit 0 at the left, at a 0.096 um pitch
   * - ``fwd_clk0`` to ``fwd_clk7``
     - bottom
     - M5
     - between bits 191 and 192 of its bus, at the partition's centre
   * - ``core_clk``
     - notch floor
     - M5
     - centre at (277.500, 154.780) um, 0.1 um below the notch floor
   * - ``VDD``, ``VSS``
     - area
     - M9
     - straps 1.6 um wide, each rail at a pitch of 8.64 um

The ``core_clk`` pin stops short of the notch floor because the router counts
the notch as metal, and a pin that touched it would be a short.

Power
-----

Rails are on M1 and M2 and straps on M5 and M6, in the partitions and the top
alike, and the top's mesh is on M8 and M9. The block is fed from VDD and VSS
bump landings of 16 um on the M9 straps, at a pitch of 50 um for each rail.
The two arrays interleave at half a pitch in x and y and are centred on the
arm's width and the die's height. No landing lies in the notch.

==== ======================== ========================== =======
rail landing centres x (um)   landing centres y (um)     count
==== ======================== ========================== =======
VDD  38.483 + 50 k, k = 0..8  15.940 + 50 j, j = 0..5    42
VSS  13.483 + 50 k, k = 0..8  40.940 + 50 j, j = 0..4    39
==== ======================== ========================== =======

Sign-off reads each landing as points along the straps under it
(``signoff/txffe_power.toml``, written by the flow). The static drop limit of
3% is shared out as 2.5% at the top and 0.5% in each partition. The SRAMs are
budgeted at 3.0 mW per ``fakeram_256x64``, 1.0 mW per ``fakeregfile_128x64``
and 0.5 mW for the ``fakeram7_64x28``, and in the 112.5 GBd grade at 3.18,
1.06 and 0.53 mW, scaled with the read clock. Sign-off's power analysis of
the testbench workload reads 3.1, 3.8 and 3.1 mW from their Liberty views,
and the drop is judged at those figures.

Forwarded bus
-------------

Each bit of ``dacN_data`` leaves a register on ``core_clk`` and changes
within +/-45 ps of the rising edge of ``fwd_clkN`` at the pins, at SS and FF.
The sub-DAC samples the bus on the falling edge of ``fwd_clkN``, which comes
45% to 55% of the period after the rising edge. At the block's pins the DAC
therefore sees at least 0.45 x 903 - 45 = 361 ps of setup and, since the next
change comes no earlier than 903 - 45 = 858 ps after the rising edge, at
least 858 - 0.55 x 903 = 361 ps of hold. In the 112.5 GBd grade, at 853 ps,
the falling edge comes 384 to 469 ps after the rising edge, so the DAC sees
at least 0.45 x 853 - 45 = 339 ps of setup and, with the next change no
earlier than 808 ps, 808 - 0.55 x 853 = 339 ps of hold. Routing from the pins
to the sub-DAC must keep the bus and its clock matched within that. The two forwarded clocks
of one lane arrive within 60 ps of each other.

Resets and clocks
-----------------

The three resets are asynchronous at the ports and must be held for the
minimum lengths of the specification, with their clocks running:

============== ============== ============
reset          minimum length clock
============== ============== ============
``core_rst_n`` 16 cycles      ``core_clk``
``cap_rst_n``  8 cycles       ``cap_clk``
``reg_rst_n``  8 cycles       ``reg_clk``
============== ============== ============

From release 1.1 on, a register request that is high on the fifth
``reg_clk`` edge after ``reg_rst_n`` is released, or on any later edge, is
taken, also one raised during the reset or held high through it. An access
whose acknowledge the reset cut is then carried out a second time, which
matters only for the registers with a write action (Interface, Register port
protocol). Release 1.0 took a request held high through the reset, or first
seen on the first or second edge after the release, only after ``reg_req``
had fallen and risen again.

``fwd_clkN`` stops while the core is in reset and starts on the second
``core_clk`` edge after the partition leaves reset. The DAC must therefore
ignore the bus until its forwarded clock runs.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
databases of both levels, checks that each one is present and readable, and
shows once that the check fails on a copy with one view emptied. Timing
views, netlists and parasitics are written from the final databases, not from
a sign-off run. ``make handoff-eco`` writes the same views of release 1.1
into ``build/handoff_eco``, with the top's from the ECO's database and the
partition's unchanged, and fails unless its pin order equals release 1.0's.
``make handoff-g112`` writes the 112.5 GBd grade's views into
``build/handoff_g112`` from the grade's databases of both levels, with the
same files, names and checks as below, and fails unless its pin order equals
release 1.1's, which is release 1.0's as kept in ``runs/txffe_pins.csv``.

======================================= ==============================================================
file                                    contents
======================================= ==============================================================
``txffe.gds``                           the top's layout, with the eight partitions' layout merged
``txffe.lef``                           L-shaped abstract, supply pins on M9
``txffe_SS.lib``, ``_TT``, ``_FF``      timing model, one corner a session
``txffe.v``                             final netlist, with ``u_half0`` to ``u_half7`` as ``ffe_half``
``txffe_SS.spef``, ``_TT``, ``_FF``     parasitics of the top
``txffe_func.sdc``, ``txffe_shift.sdc`` constraints of each mode, every value resolved
``txffe_pins.csv``                      pin order
``txffe_skew.txt``                      skew report at SS and FF
``ffe_half.gds``, ``ffe_half.lef``      the partition's layout and abstract
``ffe_half_SS.lib``, ``_TT``, ``_FF``   the partition's timing model, one corner a session
``ffe_half.v``                          the partition's final netlist
``ffe_half_SS.spef``, ``_TT``, ``_FF``  parasitics of the partition
======================================= ==============================================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. Sign-off times SS and FF, so the TT
views are given for typical analysis only.

The netlists leave out fill, decap and tap cells. For flat timing, read both
netlists, link ``txffe`` with its hierarchy, and read ``ffe_half_*.spef`` once
for each partition with ``read_spef -path u_halfN``. The skew report is made
that way, in one session a corner, with the committed constraints. It gives
for each bus the earliest and latest data change against its ``fwd_clkN``,
the high time of ``fwd_clkN`` and the match of each lane pair. The session
fails, and the report is not written, when a window, high time, lane pair,
setup or hold slack or the ``core_clk`` insertion or skew misses its limit.
The parasitics are the hand-off's own extraction. Sign-off extracts its own
from the same rules, and in the flat session the two agree within 0.5 ps on
the bus windows and lane pairs and within 6 ps on the ``core_clk`` insertion
and skew.

The timing models are written from the constraints without driving cells,
because a driving cell on the clock port would be counted into every arc.
``scan_en`` is left free, so the arcs of both modes are in one model. The 5%
derates (10% on the SRAMs) are already in the arcs, and an instance of
``txffe`` or ``ffe_half`` must not be derated again. Each model has the arcs
from ``core_clk`` to every ``dacN_data`` bit and to ``fwd_clkN``.

Four things in these views differ from what an integrator might expect:

* The kit has no layout for its SRAM macros. ``txffe.gds`` holds the cells
  ``fakeram_256x64`` (12 instances), ``fakeregfile_128x64`` (2) and
  ``fakeram7_64x28`` (1) empty, so these macros have only their LEF abstract
  and must be replaced before the GDS is complete. Every other cell, the
  partitions included, is in the GDS.
* The kit's extraction rules hold one model, at nominal RC. The SS, TT and FF
  files of each level are therefore the same parasitics, and the corners
  differ only in the cell libraries. There is no RC corner spread in any
  figure of this block.
* The SRAMs have typical Liberty only, so the sessions of every corner read
  that one view, with a 10% derate. The ports of ``txffe`` are registered,
  and no arc of the top's models passes through an SRAM.
* The area in each timing model is the area of the cells inside, not of the
  outline. The outline is the LEF's.

Constraints
-----------

``constraints/txffe.sdc`` serves both modes and selects one from the
variable ``SIGNOFF_MODE``. It takes the ``func`` period of ``core_clk`` in ps
from ``CORE_PERIOD_PS``, which is 903 for releases 1.0 and 1.1 and 853 for the
112.5 GBd grade, and stops with an error when it is not set.
``txffe_func.sdc`` and ``txffe_shift.sdc`` are that file as read in each mode
on the routed top, so they need neither variable nor any script. The values
below are release 1.x's, with the grade's in parentheses where they differ.
Times are in ps and loads in fF. Port delays count from the mean clock
arrival at the registers. In the written files this appears as
``-reference_pin`` on the register clock pin nearest the mean at both SS and
FF, so the files apply to the delivered netlist.

.. list-table::
   :header-rows: 1

   * - item
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``core_clk``
     - 903 ps (853 ps)
     - 10 ns
   * - ``fwd_clk0`` to ``fwd_clk7``
     - generated on its port from ``core_clk``, divide by 1
     - the same
   * - ``cap_clk``
     - 4.0 ns
     - 10 ns
   * - ``reg_clk``
     - 10 ns
     - 10 ns
   * - uncertainty
     - 27 ps setup and 8 ps hold, 1 ps on ``fwd_clkN``
     - the same
   * - register port, on ``reg_clk``
     - inputs 4.0 ns, outputs 4.5 ns
     - the same
   * - capture port, on ``cap_clk``
     - 0.4 to 2.0 ns
     - 0 to 4.0 ns
   * - scan chains 0 to 3 and ``scan_en``, on ``core_clk``
     - 0 to 451.5 ps (0 to 426.5 ps), half a period
     - 0 to 4.0 ns
   * - scan chain 4, on ``cap_clk``
     - 0 to 2.0 ns
     - 0 to 4.0 ns
   * - scan chain 5, on ``reg_clk``
     - 0 to 5.0 ns
     - 0 to 5.0 ns
   * - ``dacN_data``
     - +/-45 ps against ``fwd_clkN`` at the pins
     - 0 to 4.0 ns, on ``core_clk``
   * - loads
     - 4 fF on the bus, 10 fF on the register outputs and ``scan_out``
     - the same
   * - driving cell
     - ``BUFx4_ASAP7_75t_R`` on every input
     - the same
   * - derates
     - 5% early and late, 10% on the SRAMs, none added on ``u_half*``
     - the same

Each exception has this reason:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - exception
     - modes
     - reason
   * - case analysis on ``scan_en``
     - both
     - ``scan_en`` selects the mode.
   * - multicycle 0 for setup and -1 for hold to ``dacN_data``, against ``fwd_clkN``
     - func
     - Every bit must change within 45 ps of the rising edge of its own
       forwarded clock at the pins, so both checks fall on the ``fwd_clkN``
       edge that leaves on the same ``core_clk`` edge as the data. That is the
       pairing that the sub-DAC sees.
   * - ``set_max_delay 900 -ignore_clock_latency`` (850 in the grade, one
       ``core_clk`` period rounded down to 10 ps) and no hold check from
       ``core_rst_n``, ``cap_rst_n`` and ``reg_rst_n``
     - both
     - Each reset enters a synchronizer with asynchronous assertion, so only
       the arrival at its first stage is bounded.
   * - from ``reg_clk`` to ``core_clk``: ``set_max_delay 450
       -ignore_clock_latency`` (420 in the grade, half a ``core_clk`` period
       rounded down to 10 ps) in releases 2.2 and 3.1, one period in the
       others, and no hold check
     - both
     - The request is a level through a two-register synchronizer. Direction,
       address and data are loaded on R0 with the level, and the core copies
       them on every ``core_clk`` edge while its synchronized request is low,
       last on C2, at least one period after the level reaches the
       synchronizer. Half a period leaves the other half for the skew of
       ``reg_clk`` between the held and request registers, the skew of
       ``core_clk`` between the synchronizer and the copying registers, and
       setup.
   * - from ``core_clk`` to ``reg_clk``: one period, and no hold check
     - both
     - The acknowledge is a level through a two-register synchronizer. The
       read data is loaded on C3 with it and copied on ``reg_clk``, last on
       the edge that raises ``reg_ack``, at least one ``reg_clk`` period after
       the level reaches the synchronizer.
   * - the same between ``cap_clk`` and ``core_clk``, both ways
     - both
     - ``arm``, ``done`` and the capture side's reset state are levels through
       two-register synchronizers. The capture memory is read on ``core_clk``
       only while ``done`` is seen high, long after its last write on
       ``cap_clk``.
   * - no further derate on ``u_half0`` to ``u_half7``
     - both
     - The partition views carry the 5% derates in their arcs. A second 5% on
       the 340 ps clock to output arc would use most of the 45 ps window.
   * - 1 ps uncertainty on ``fwd_clkN``
     - both
     - The specification gives none, because the sub-DAC sees the jitter of
       ``core_clk`` on clock and data alike. The sign-off check takes an
       uncertainty of 0 as missing, so the window is 1 ps narrower on each
       side.

The multicycle paths on the buses are the only multicycle paths. They hold
because ``fwd_clkN`` rises on the same ``core_clk`` edge that launches its
bus: the testbench asserts in every ``core_clk`` phase of every run, from the
bring-up on and outside the cycles around a core reset, that each
``fwd_clkN`` is high in the high phase and low in the low phase of
``core_clk`` (``txffe_tb``, the forwarded clock check), and it compares every
sample of the bus with the model on that edge. The only false path inside one
clock is the partition's bus in the layout flow's own mode, which leaves the
bus to the sign-off modes, where it is timed.

Estimates
---------

The SRAMs have a typical timing and power view only, so these figures are
estimates: the setup and hold slack of every path into or out of an SRAM at
SS and FF, the SRAMs' power and the static drop that rests on it. The top's
timing models and the skew report do not depend on them.

Scan
----

Chains 0 to 3 are ``core_clk`` chains that start in the top and run through
the eight partitions in order. Chain 4 is on ``cap_clk`` and chain 5 on
``reg_clk``. Shift at 100 MHz with ``scan_en`` high. The SDFH scan registers
of ASAP7 have only an inverted output, so every chain inverts between
neighbouring registers, and a pattern generator must allow for it.

Speed grade 112.5 GBd
---------------------

Release 2.0 is the same block for lanes at 112.5 GBd, with ``core_clk`` and
the forwarded clocks at 1.171875 GHz and timed at 853 ps. It drops into the
same place in the chip as release 1.1, with the outline, pins and pin order
given above. Sign-off's frozen check holds the ports, pins, pin order and
outline of both grade levels to release 1.1's routed layouts. ``cap_clk``, ``reg_clk``, the shift mode, the
reset lengths and the register port's behaviour do not change.

The grade's top contains the grade's own partition layout
(``ffe_half_g112``), which is the same module ``ffe_half`` laid out again at
853 ps. Both hand-offs name the partition ``ffe_half`` in every view, so a
release 1.x partition must not be put into a grade top, nor a grade partition
into a release 1.x top. The views of one hand-off directory are used
together.

The SDC that a chip integrator receives with the grade is the grade's
(``txffe_func.sdc`` and ``txffe_shift.sdc`` in ``build/handoff_g112``), with
every value resolved at 853 ps, and the timing models and the skew report of
that hand-off are made at the same period. The values that change with the
period are given beside release 1.x's in `Forwarded bus`_ and `Constraints`_.

Release 2.1
-----------

Release 2.1 is the 112.5 GBd grade with spare cells at both levels and with
one more register at the top, ``ERR_INSERT``, which puts a single symbol
error into the lanes that a write names (Interface, Register map). The
outline, pins, pin order and timing targets are those of the grade above.

Each level contains clusters of spare cells on a regular grid, so that a
later change can be made on metal masks alone (Manganite-TXFFE
specification, Spare cells). Their cells are fixed and dont_touch, every
input is tied to a tie-low cell of its cluster and every output is open. The
two spare registers of each cluster are on ``core_clk``, balanced by the
clock tree as sinks, and outside the scan chains. The build writes the table
of clusters, ``doc/spare_clusters.rst`` (``make doc/spare_clusters.rst``),
from the base's layouts of both levels, with the place and contents of each
cluster and the cells that the ECO put into service. That table is the
reference for any later metal change.

Error insertion is an ECO on the top's metal alone, made on the routed top of
the base with its spare cells. It changes the masks from M1 to M4 and the vias
V1 to V3 of the top, and its frozen check finds V4 and every layer above it
unchanged. The base layers, every layer from M5
up, the clock tree and the partitions are the base's, so the ECO can be
taken into a chip whose base layers were made from the base by new masks of
those layers alone.

The hand-off views of release 2.1 are the ECO's top (``txffe_g112_eco``) with
the base's partition (``ffe_half_g112``), and their pin order equals
release 1.1's. ``make handoff-g112`` builds them into ``build/handoff_g112``.
The base's partition
differs from release 2.0's by its spare cells, so the views of release 2.0
and release 2.1 must not be mixed either.

Releases 2.2 and 3.1
--------------------

Releases 2.2 and 3.1 take the place of releases 2.1 and 3.0 with the same
function, outline, pins, pin order and partitions, and with the register
front end of the interface document (Interface, Register port protocol).
Both tops are laid out again, so their views must not be mixed with those of
releases 2.1 and 3.0. Release 2.2's top is laid out from its RTL rather than
changed on metal, so it is no longer a metal-only change of the grade's base:
a chip made from release 2.1's base layers needs all of release 2.2's masks.
It has spare clusters from the grade's settings, and the table in
``doc/spare_clusters.rst`` gives those of release 2.1's layouts.
``make handoff-g112`` and ``make handoff-lp`` build the views of releases 2.2
and 3.1.

Release 3.0
-----------

Release 3.0 is the 106.25 GBd block with release 1.1's function, outline,
pins, pin order and timing targets, at lower power. It drops into the place of
release 1.1 in the chip. Its partition ``ffe_half_lp`` has the spare clusters
of the grade, so its views must not be mixed with those of another release.
``make handoff-lp`` builds its views into ``build/handoff_lp``, and their pin
order equals release 1.1's.

Every SRAM clock pin is behind a clock gate that opens only on a cycle in
which the port is enabled, and 39 register groups of the top are behind gates
that open only on their load conditions (Manganite-TXFFE specification,
Release 3.0). In scan shift (``scan_en`` high) every gate is open. The
register port, the lanes and the capture behave as in release 1.1, cycle for
cycle.

The power figures below are sign-off's power analysis at TT on the
testbench's workloads. The SRAM views charge about 3 mW for a clocked SRAM
whether its enable is high or not, so the SRAM gates' saving rests on that
charge, which a real macro with its enable low would not draw in full. It is
given apart from the logic's saving, which stands on its own.

The figures come from the release run of commit 68399ca (sign-off's whole
runs of both levels on the locked workload, and its power check on the
pattern workload, with the partitions counted at their own run's figure).

=========================================== ============ ============
figure                                      release 1.1  release 3.0
=========================================== ============ ============
partition, its own workload                 8.51 mW      8.66 mW
top, locked workload (every lane PRBS)      171.0 mW     124.2 mW
of which the eight partitions               68.1 mW      69.3 mW
of which the SRAMs by their views           48.0 mW      2.0 mW
of which the fixed SRAM adders              38.5 mW      38.5 mW
of which the top's own cells                16.45 mW     14.48 mW
top, pattern workload (test=patterns)       166.1 mW     120.3 mW
of which the SRAMs by their views           48.0 mW      2.6 mW
of which the top's own cells                11.6 mW      10.0 mW
=========================================== ============ ============

The SRAM gates' saving is the fall of the SRAM views' figure, 46.0 mW on the
locked workload and 45.4 mW on the pattern workload. The logic's saving is
the top's own cells, 2.0 mW and 1.6 mW, with the 56 gates' own 0.07 mW and
the spare cells' 0.12 mW in it. The fixed adders of 38.5 mW stay, since the
static drop is judged at the requirements' SRAM powers.
