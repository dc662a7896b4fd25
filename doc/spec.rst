Manganite-TXFFE specification
=============================

Manganite-TXFFE is the transmit FIR of a four-lane 224G PAM4 BERT pattern
generator. Each lane runs at 106.25 GBd into a two-way interleaved DAC. The
block generates or replays pattern symbols, filters them with a FIR whose
coefficients combine transmit pre-emphasis with the inter-symbol interference
of an emulated channel, and forwards 48 8-bit samples per core cycle, with a
forwarded clock, to each of eight sub-DACs. It is built in ASAP7 as a top level
(``txffe``) that holds eight hardened copies of one half-lane partition
(``ffe_half``). Release 2.0 is a speed grade of the same design for lanes at
112.5 GBd (`Speed grade 112.5 GBd`_). Release 2.1 gives both levels of the
grade spare cells and adds per-lane error insertion to its top as a
metal-only ECO (`Release 2.1`_).

The ports and registers, and the rules for every request that can meet
another on one address or resource, are given in the interface description
(``interface.rst``). This document gives the function, the pipeline, the
clocks and resets, the floorplan and the budgets.

Levels
------

========= ============ =========================== =============
level     module       instances                   planned cells
========= ============ =========================== =============
top       ``txffe``    1                           see `Size`_
partition ``ffe_half`` ``u_half0`` to ``u_half7``  27,000 each
========= ============ =========================== =============

``u_half(2k)`` produces the even samples of lane k and ``u_half(2k+1)`` the
odd samples. All eight are one hardened block, instantiated without parameter
override. The number of taps is ``NUM_TAPS`` in the package ``ffe_pkg``
(range 5 to 8), set to 8 after the first synthesis (see `Size`_). There are always two pre-cursor taps and one main tap, so the
number of post-cursor taps is ``NUM_POST = NUM_TAPS - 3``.

Symbols and framing
-------------------

A PAM4 symbol is a 2-bit level from 0 (lowest) to 3 (highest). A lane word
holds 96 symbols, symbol i in bits 2i+1:2i, symbol 0 first in time. Every lane
produces one lane word per core cycle, which is 96 symbols per lane per
cycle at 1.107 GHz, or 106.25 GBd, and at 1.171875 GHz, or 112.5 GBd, in the
speed grade.

Both partitions of a lane receive a 96-symbol input word. The even partition
takes lane symbols 0 to 95 of word t. The odd partition takes lane symbols 1
to 95 of word t and symbol 0 of word t+1. For an input word whose first symbol
has lane index b, a partition produces the 48 outputs at lane positions
n = b - 2 + 2j, j = 0 to 47. Sample j uses the symbols n - NUM_POST to n + 2,
so a partition needs its current word and the last 2 + NUM_POST symbols of its
previous word, and no later word. The even partition gives the even positions,
the odd partition the odd positions, and the DAC sees the output two symbols
after the input framing, which is a fixed delay.

FIR
---

The taps are numbered k = 0 to NUM_TAPS - 1. Tap 0 and tap 1 are the
pre-cursor taps, tap 2 is the main tap and taps 3 and up are post-cursor taps.
With s(n) the symbol at lane position n, the sum for position n is::

    y(n) = T0[s(n+2)] + T1[s(n+1)] + M[s(n-1), s(n)] + T3[s(n-1)] + ... + T(NUM_TAPS-1)[s(n-NUM_TAPS+3)]

Every table entry is a 10-bit signed value (``TBL_W`` = 10). The main-tap
table M has 16 entries indexed by 4 s(n-1) + s(n), so that it can model the
nonlinearity of each level as a function of the previous one. The other
tables have 4 entries indexed by their symbol. The sum is exact (13 bits
signed for eight taps), and the output sample is::

    d(n) = min(255, max(0, y(n) + 128))

Each partition holds an active and a shadow copy of every table. The FIR reads
the active copy. A table write stores one entry into the shadow copy, and a
commit copies the whole shadow into the active copy on one clock edge. The
shadow address map is:

============= ======================================================
address       entry
============= ======================================================
0 .. 15       main tap, M[p, c] at 4 p + c
16 + 4 m + s  tap k, for s = 0 to 3, with m = k for k < 2 and m = k - 1 for k > 2
============= ======================================================

With eight taps the map ends at 43. Addresses beyond the last entry are ignored.
Both copies are cleared by the core reset, so a partition drives 128 on every
sample until the first commit.

The 48 lookups of each table bit run across the whole partition, and each
symbol feeds seven neighbouring outputs. The lookups and a carry-save tree
that compresses the NUM_TAPS values to two words take one cycle, and the
carry-propagate add, the offset and the saturation the next. The
distributed-arithmetic grouping of tap lookups and the carry-save adder trees
are described in "Design of a High-Order FIR Filter Based on FPGA" (section
4.7, and sections 5.1.6 to 5.2.2). Their FPGA results are not used here.

Lane sources
------------

Each lane has one source, selected in its ``LANE_CFG`` register:

====== ==================== =========================================
code   source               recurrence (s is the bit sequence)
====== ==================== =========================================
0      PRBS7                s(n) = s(n-7) xor s(n-6)
1      PRBS9                s(n) = s(n-9) xor s(n-5)
2      PRBS13               s(n) = s(n-13) xor s(n-12) xor s(n-2) xor s(n-1)
3      PRBS15               s(n) = s(n-15) xor s(n-14)
4      PRBS23               s(n) = s(n-23) xor s(n-18)
5      PRBS31               s(n) = s(n-31) xor s(n-28)
6      user pattern         rows of the lane's pattern memory
7      constant             every symbol equal to ``LANE_CFG.level``
====== ==================== =========================================

A PRBS of degree d starts from its seed. With the seed's low d bits as
e(0) to e(d-1), the bits before the sequence are s(-d + i) = e(i), so that
e(d-1) is the last bit before s(0). A seed whose low d bits are all zero is
taken as all ones.

In binary form (``LANE_CFG.q`` = 0) each bit gives one symbol, level 3 for a
one and level 0 for a zero, and 96 bits are used per cycle. In quaternary form
(``LANE_CFG.q`` = 1) bits 2i and 2i+1 of the cycle's 192 bits give symbol i,
with bit 2i as its high bit, as the PRBS13Q and PRBS31Q patterns of IEEE 802.3
take them.

A user pattern is a whole number of 96-symbol rows, from 1 to 256, played from
row 0 and repeated. A pattern of another length is loaded repeated to a
multiple of 96 symbols, where that fits in 24,576 symbols. A partial last row
would need a second memory read in the cycle of the wrap, which the
single-port memories cannot give.

The source symbols then pass two optional steps, in this order:

* Gray coding (``LANE_CFG.gray``): 0, 1, 2, 3 become 0, 1, 3, 2. Binary form
  and the constant source skip it. ``q`` selects the form of a PRBS only. A
  user pattern takes Gray coding whatever ``q`` is.
* Precoding (``LANE_CFG.precode``): P(i) = (G(i) - P(i-1)) mod 4, over the
  whole run, with P(-1) = 0 at the start of a run.

A stopped lane sends the idle word, in which every symbol is 0. Configuration
and seed are read when the run starts. A write to them while the lane runs is
stored and takes effect at the next start.

Pipeline
--------

Edges are counted from edge 0, the core clock edge on which the lane's
core-domain run bit is first set by a ``CONTROL`` write.

==== ============================================ =========
edge register                                     level
==== ============================================ =========
1    PRBS word, or pattern memory read              top
2    source select, pattern memory data, Gray map   top
3    precode prefix within each 16-symbol group     top
4    group and word carries, lane word              top
5    corridor, 97 symbols                           top
6    partition input and history                    partition
7    lookups, carry-save tree to two words          partition
8    carry-propagate add, offset, saturation        partition
==== ============================================ =========

A stop mirrors a start. When a ``CONTROL`` write clears the run bit on edge
S, the last pattern word reaches the lane word register on edge S+3, and idle
words follow from edge S+4.

The first sample that depends on the pattern leaves on the bus in the cycle
after edge 8, so the latency from the run bit is 8 core cycles, against the
limit of 11. Every lane passes the same stages wherever its registers are
placed, so the latency is equal on all eight partitions. The three spare
stages may be spent only on every lane alike.

Precoding is a running alternating sum, P(i) = G(i) - G(i-1) + ... +/- P(-1)
mod 4. With the pre-signed terms H(k) = (-1)^k G(k) and their running sum S(i)
within the word, P(i) = (-1)^i (S(i) - P'(95)) mod 4, where P'(95) is the last
precoded symbol of the previous word, so every step of the prefix is a plain
2-bit addition. Edge 3 registers S within each group of 16 symbols. Edge 4
adds the sums of the earlier groups and the previous word's carry, and
applies the sign. Symbol 0 of word t+1
is therefore known only in the edge-4 logic, from the edge-3 register and the
lane word register. The corridor register takes lane word t together with
that symbol, so that it holds 97 symbols, and the odd partition takes symbols
1 to 96. No register before edge 5 holds it.

One corridor stage is enough. The longest run, from lane 3's source to the far
pin of ``u_half7``, is under 400 um, about 250 to 470 ps buffered at the slow
corner. The table write bus, the commit and the partitions' reset pass the
same number of stages to every partition, so that all partitions swap tables
on the same edge and the last write always lands before its commit.

Tables, loads and commits
-------------------------

The tap memory holds sixteen 28-bit words per lane, at word address
16 l + w:

======== ============= =================================================
word w   field         meaning
======== ============= =================================================
0 .. 7   [9:0]         tap weight W(k) for tap k = w, signed, 1.0 = 512
0 .. 7   [25:10]       zero-forcing target Z(k), signed, in capture units
0 .. 7   [26]          the adapter updates this tap
8 .. 11  [9:0]         PAM4 level L(s) for s = w - 8, signed
12 .. 15 [7p+6:7p]     main-tap adjustment A(c, p), signed, for c = w - 12
======== ============= =================================================

Words of taps at or beyond ``NUM_TAPS`` are stored but not used. The table
builder computes a lane's tables as::

    T(k)[s]  = sat10((W(k) * L(s)) >>> 9)
    M[p, c]  = sat10(((W(2) * L(c)) >>> 9) + A(c, p))

where ``>>>`` is an arithmetic shift (rounding towards minus infinity) and
sat10 limits to -512 .. 511. A load reads the lane's words in one burst and
writes every entry of the lane, one a cycle, to both of its partitions on the
same cycle, since their tables are identical. A load never commits by itself.

A commit is served only by the table builder, which drives the commit one
cycle after the last write of a load, at the earliest, and never during a
load. Commits are requested by a ``TBL_CTRL`` write or by the adapter at the
end of a pass. A request waits while ``TBL_CTRL.hold`` is set, and while any
load is pending or running. So software sets hold, requests the loads of a
group of lanes, and clears hold with a commit request, and every lane of the
group goes live on one edge. A load or commit that the adapter asks for while
hold is set waits for the same commit.

After a core reset every lane's shadow counts as invalid until a load of that
lane has completed. A commit is refused while any lane's shadow is invalid,
because the commit is broadcast to all partitions: the request is dropped and
``ERROR.commit_refused`` is set. A core reset during a load leaves that
lane's shadow invalid.

Capture and droop adapter
-------------------------

The instrument's calibration sampler sends 16-bit pulse-response samples on
``cap_data``, qualified by ``cap_valid`` on ``cap_clk``. A capture stores the
next 1,024 valid samples into two 128 x 64 register files, four samples a
row. Sample i is stored in register file i[9], row i[8:2], bits
16 i[1:0] + 15 : 16 i[1:0].

The capture is controlled by two levels. The core raises ``arm``, and the
capture side raises ``done`` when the 1,024th sample is stored. The core
reads the memory only while it sees ``done`` high, and lowers ``arm`` when it
has finished. The capture side then lowers ``done``. After its own reset and
after each done, the capture side starts a capture only once it has seen
``arm`` low, and a capture that sees ``arm`` fall before it is complete is
abandoned without raising ``done``.

The core takes ``done`` falling while ``arm`` is high as an abort: it stops
reading, discards the pass, lowers ``arm`` and waits for ``done`` low before
it arms again. The reset state of the capture side is passed to the core as a
level through a synchronizer. While it is asserted the core aborts any
capture or pass in progress and holds ``arm`` low. After the core's own reset,
and after the capture side's reset ends, the core keeps ``arm`` low for at
least 32 core cycles (29 ns, or 27 ns in the speed grade, more than 3 capture
clock cycles and the synchronizer) and then waits for ``done`` low before it
arms again. This is the minimum arm-low time.

An adapter pass works on the capture of one lane, whose adapter must be
enabled. For each tap k below ``NUM_TAPS`` whose update bit is set, it reads
the capture sample at index c + (k - 2) u modulo 1,024, where c is
``CAP_CTRL.cursor`` and u is ``CAP_CTRL.spacing``, and then reads, updates and
writes back tap word k in three consecutive cycles that no other user of the
tap memory can enter. With the error e = sample - Z(k), the update is a
sign-sign zero-forcing step::

    W(k) = sat10(W(k) - step)   if e > 0
    W(k) = sat10(W(k) + step)   if e < 0
    W(k) unchanged              if e = 0

where ``step`` is ``ADAPT_CTRL.step``. A pass takes the lane, cursor and
spacing of ``CAP_CTRL`` and ``ADAPT_CTRL.step`` when it starts, and later
writes act on the next pass. After the last tap the adapter
requests a load of its lane and a commit, lowers ``arm`` and counts the pass
in ``PASS_COUNT``. The pass is one step of every enabled tap. Software repeats
passes until the taps settle.

Error insertion
---------------

From release 2.1 on, the top can put a single symbol error into a lane. A
write to ``ERR_INSERT`` with bit l of the data set inverts symbol 1 of one
word of lane l, on both of its bits, so that level s becomes 3 - s
(Interface, Register map). The inversion is applied at the lane word register
(edge 4), after Gray coding and precoding, so exactly one line symbol of the
lane differs from the pattern, and the pattern goes on unchanged after it.
With Gray coding on and precoding off, the changed symbol is a single bit
error of the source.

Both bits are inverted because the binary PRBS forms use levels 0 and 3 only.
A change of the least significant bit alone would give level 1 or 2, on the
same side of the middle threshold, and a receiver would count no error. The
symbol is chosen for these reasons:

* Symbol 0 is excluded. The corridor takes symbol 0 of the next word from the
  edge-4 logic, ahead of the lane word register, so an inversion of it would
  reach the even partition and not the odd one.
* Symbol 95 is excluded. It seeds the precode carry of the next word, so its
  inversion would change every later symbol.
* Symbol 1 lies in the first group of 16 symbols, whose bits do not wait for
  the group carries of edge 4, so the two added XOR gates stay off the
  longest paths of that edge.

Both partitions of the lane filter the same inverted symbol, the even
partition as its symbol 1 and the odd partition as its symbol 0. The error
shows in the samples whose window covers lane position 1. With eight taps
these are positions -1 to 6, which are samples 1 to 4 of the even partition
and samples 0 to 3 of the odd partition, all from the same word.

The write is carried out on core edge E, the edge on which the other control
registers take a write (C3 in Interface, Register port protocol). A pulse
register in each lane takes the request on E, and the lane word register
takes the inverted word on E+1, on every lane alike. The affected samples are
registered on E+5 and leave on the bus in the cycle after it. Where synthesis
or repair cloned the lane word register, every copy takes the inverted word.

The inversion falls on whatever word the lane word register takes on E+1. A
stopped lane's idle word takes it as well as a running lane's pattern word,
so the idle word then carries level 3 at symbol 1. After a ``CONTROL`` write
that starts a lane on edge 0, the lane word register takes idle words up to
edge 3 and pattern words from edge 4 on. After one that stops it on edge S,
it takes pattern words up to edge S+3 and idle words from S+4 on.

Each access that the core carries out inserts one error in each lane named,
and a write with bits 3:0 clear has no effect. The register port's rules
around resets (`Resets`_ and Interface, Register port protocol) give these
cases:

* A write held while the core is in reset is carried out once the reset
  ends, on idle words, because the core reset stops every lane.
* A write that the core carried out before its own reset, but whose
  acknowledge the front end had not yet seen, is carried out a second time
  after the reset, on idle words.
* A write whose acknowledge a reset of the front end alone cut can be carried
  out a second time, so two errors go into each lane named.

``ERR_INSERT`` reads 0, so the host cannot read back whether a write acted
twice. The pulse register is cleared by the core's synchronous reset, so its
state is known after the reset.

Clocks
------

============================ ====================================================== ========= ========= ===== =================================
clock                        source                                                 func, 1.x func, 2.0 shift use
============================ ====================================================== ========= ========= ===== =================================
``core_clk``                 top port, notch's inner corner                         0.903 ns  0.853 ns  10 ns all logic but the port front ends
``fwd_clk0`` to ``fwd_clk7`` generated on the partitions' output ports, divide by 1 0.903 ns  0.853 ns  10 ns forwarded bus
``cap_clk``                  top port, left edge                                    4.0 ns    4.0 ns    10 ns capture write side
``reg_clk``                  top port, left edge                                    10.0 ns   10.0 ns   10 ns register port front end
============================ ====================================================== ========= ========= ===== =================================

In the ``func`` columns, 1.x stands for releases 1.0 and 1.1, and 2.0 for the
speed grade.

``core_clk``, ``cap_clk`` and ``reg_clk`` are asynchronous to each other in
both modes. Setup uncertainty is 27 ps and hold uncertainty 8 ps on each. The
forwarded clocks carry no uncertainty, because the sub-DAC sees the jitter of
``core_clk`` on its clock and data alike, so the window of +/-45 ps is a skew
window. Derates are 5% early and late on cells and nets, and 10% on the SRAMs,
which have a typical view only.

The only crossings are these:

* ``reg_if`` passes a request level into ``core_clk`` through a two-flop
  synchronizer, with address, data and direction held, and returns the
  acknowledge level the same way with the read data held.
* ``reg_if`` also passes the front end's reset state into ``core_clk``
  through a two-flop synchronizer, and the core takes no request while it is
  seen. The held request is copied into core registers before it is decoded.
  From releases 2.2 and 3.1 on, the request level alone clears the
  acknowledge level and the held read data, and ``reg_if`` passes the core's
  reset state into ``reg_clk`` through a two-flop synchronizer for its record
  of a shown acknowledge.
* ``cap_if`` passes ``arm`` from core to capture and ``done`` and the capture
  side's reset state from capture to core, each through a two-flop
  synchronizer. The capture memory is written on ``cap_clk`` and read on
  ``core_clk`` only while ``done`` is seen high.

The partition generates ``fwd_clk`` from ``core_clk`` through a clock gate,
enabled after reset, then a delay of clock inverter pairs, then the same
non-inverting output cell type as the data bits. The gate sits on the same
clock leaf group as the 384 output registers along the bottom edge, and the
output registers sit against their pins. The delay stands for the register's
clock-to-output less the gate's own delay, about 46 ps at the slow corner and
25 ps at the fast corner in LVT. It is built from cells marked dont_touch, so
that it tracks the register across corners, and from inverter pairs, because
buffers stretch the high time at the slow corner. Without it the data trails
``fwd_clk`` by 45 to 80 ps at the slow corner.

The window at each corner is budgeted as:

=================== ======
term                ps
=================== ======
residual offset     5
leaf skew           15
derate              10
load spread         5
total               35
limit               45
=================== ======

The bus is timed against its own forwarded clock at the pins with a
multicycle path of 0 for setup and -1 for hold, so that both checks fall on
the ``fwd_clk`` edge that leaves on the same ``core_clk`` edge as the data.
That pairing is what the sub-DAC sees, since it samples each word on the
falling edge of the clock that came with it. The skew report from flat
extracted timing measures every bit against that edge at both corners, and
is the check of this exception.

The ``fwd_clk`` high time must lie between 45% and 55% of the period, and the
two forwarded clocks of one lane must arrive within 60 ps of each other. The
top's trunk splits for each lane pair at a point between its two partitions,
so the two clocks share all but their last branch.

The partition's timing views are written one corner per session, from a
constraint file without driving cells, with the 5% derates in their arcs and
with a ``core_clk`` to ``fwd_clk`` arc. The top gives the ``u_half*``
instances no further derate, because a second 5% on an arc of about 340 ps
would use up the window alone. The skew report from flat extracted timing
checks that the views agree with the layout.

Modes
-----

``func`` has ``scan_en`` low. ``shift`` has ``scan_en`` high and every clock
at 100 MHz from its own port. Registers are swapped to mux-D scan registers
after the floorplan and stitched by location after the first global
placement. Chains never mix clock domains. Each partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``), and the top has chains of its own for
each domain. Reset synchronizer and crossing synchronizer registers stay out
of the chains. Clock gates take ``scan_en`` on their test enable.

Resets
------

``core_rst_n``, ``cap_rst_n`` and ``reg_rst_n`` are active low and
asynchronous at the ports. Each enters a reset synchronizer with asynchronous
assertion and synchronous release in its own domain. Its output then passes
two plain registers, and every synchronous reset of the domain is driven from
the second. So a reset is asserted and released on a clock edge, timed like
any other path, and an SRAM cannot see an address register reset while its
write enable is still set. All registers but the synchronizers use a
synchronous reset or none, because ASAP7 scan registers have no asynchronous
reset. The core reset reaches the partitions through the corridor, as
``core_srst_n``, with the same depth to all eight.

============== ============================== ==================================
reset          minimum length                  clears
============== ============================== ==================================
``core_rst_n`` 16 ``core_clk`` cycles          lane pipelines, partitions' tables and
                                               pipelines, register file, builder,
                                               adapter, core side of the capture
                                               crossing and of the register
                                               port's request
``cap_rst_n``  8 ``cap_clk`` cycles            capture side
``reg_rst_n``  8 ``reg_clk`` cycles            register port front end but its
                                               record of a shown acknowledge,
                                               and the register port's
                                               acknowledge level and read data
                                               in the core domain
============== ============================== ==================================

The core reset takes 4 cycles through the synchronizer and the two stages and
then 2 more through the corridor to the partitions, so 16 cycles cover it with
margin. Each clock must run during its reset.

A reset of one domain alone does this to the others:

* ``core_rst_n`` alone: every lane stops and sends idle words, every table
  reads zero and every lane's shadow is invalid. A register request pending
  in the core domain waits and is carried out once the reset ends, on the
  reset state, and is then acknowledged. An access that the core finished
  before the reset keeps its acknowledge level and read data, so it is
  acknowledged once, with its own data, and never carried out again. A
  memory access that ends on an edge on which the reset is already asserted
  is not acknowledged and is carried out again after the reset. In releases
  1.0 to 2.1 and 3.0 the reset also clears the acknowledge level and read
  data, so an access that was already carried out, but whose request level
  the front end still drives, is carried out a second time on the reset
  state (Interface, Register port protocol). A capture in progress is abandoned,
  as the capture side sees ``arm`` fall. Pattern and tap memories keep their
  contents, and a write that was under way may be lost, but no other word
  changes.
* ``cap_rst_n`` alone: the capture side drops ``done`` and forgets any
  capture. The core sees the reset state, aborts any pass, holds ``arm`` low
  for the minimum arm-low time after the reset ends, and can then arm again.
  A pass aborted so leaves the taps as its last completed update left them.
* ``reg_rst_n`` alone: the front end drops its request level and returns no
  acknowledge for a transfer in progress. That transfer may or may not have
  taken effect in the core. The front end takes no request from the first
  ``reg_clk`` edge that sees the reset until it is out of it. A request taken
  before the reset
  can still be carried out after ``reg_rst_n`` falls, since its level and
  the reset state cross on separate synchronizers. Once out of its reset, the
  front end takes a request that is high, whether it was raised during the
  reset or held high through it, unless its acknowledge was already shown and
  ``reg_req`` has not been seen low since. So a host that was waiting for an
  acknowledge when the reset came is answered, an access that the core had
  already carried out for it is carried out a second time, and a host that
  holds ``reg_req`` after its acknowledge is not answered again. The edges on
  which a request is taken, and what a second access does, are given in the
  interface document (Interface, Register port protocol).
  An access that the core is still carrying out when the request level falls
  ends without an acknowledge, so a request taken just after the reset
  never takes the acknowledge or the read data of the access that the reset
  interrupted. The new request is carried out once that access has ended.
  Release 1.0 took a request only on a rising ``reg_req``, and left one held
  high through the reset waiting.

No port accepts a transfer while the logic behind it is in reset: the
register port carries out no access while the core is in reset and takes no
request while its own front end is in reset, and the capture side
stores nothing while the core is in reset, since ``arm`` is low.

Floorplan
---------

::

     H +-----------------------------------+...............+
       | arm: pattern SRAMs along the top  |     notch     |
       | edge, lane sources, capture and   | (synthesizer) |
       | tap SRAMs and register port by    |               |
       | the left edge                     |               |
    .55H                                   +X--------------+   X: core_clk
       | corridor: lane words, table bus, clock trunk      |
    hp +-----+-----+-----+-----+-----+-----+-----+-----+---+
       | h0  | h1  | h2  | h3  | h4  | h5  | h6  | h7  |
     0 +-----+-----+-----+-----+-----+-----+-----+-----+
         dacN_data and fwd_clkN on the bottom edge

The partition outline follows from its placed cell area at 52% utilization
and an aspect of 2.5:1 (tall). Data flows from top to bottom: the input and
history registers along the top edge, the tables in a band below them, one
column per output, and the output registers along the bottom edge. The
partition routes on M1 to M6 and has its supply pins on M6.

The partitions sit on the bottom edge of the top in lane order, with channels
of 5 um (at most 10). The corridor's height follows from the lane buses that
cross it, four 194-bit lane words at the arm's edge, on M2, M4 and M6. The die
height is (partition height + corridor) / 0.55, the width is eight
partitions, seven channels and the left margin, and the notch is 0.4 of the
width by 0.45 of the height. The die is a six-vertex polygon in the database,
and its abstract is L-shaped. The top routes signals up to M7 and uses M8 and
M9 for power.

The sizes follow from the first synthesis. The partition's cell area after
the scan swap sets its core at 52% utilization and 2.5:1, which gives a core
of 49.8 x 124.5 um and, with a margin of 1.08 um, an outline of 52.0 x
126.8 um. Its 384 bus pins then have 0.13 um each along the bottom edge, and
the 192 symbol pins the top edge less the controls in the middle. The
corridor must carry 776 lane-word wires, and M2, M4 and M6 give about 32
usable tracks per um of height together at half occupancy, so it is 27 um
high. The top's sizes are then:

============================ ======================================= ========
size                         derivation                              um
============================ ======================================= ========
die height H                 (126.8 + 27.0 + 1.1) / 0.55             281.9
die width W                  10.4 + 8 x 52.0 + 7 x 5.0               461.6
notch                        0.40 W by 0.45 H                        184.6 x 126.8
pattern SRAM band            one row of 42 um under the top edge     42.0
============================ ======================================= ========

The arm to the left of the notch is 0.6 W = 277 um wide and 0.45 H = 127 um
high. It holds the twelve pattern SRAMs (16.7 x 42 um each) in six mirrored
pairs along the top edge, with their pins facing 8 um channels, the capture
and tap memories by the left edge, and about 33,000 cells of top logic.

Power
-----

Rails are on M1 and M2 and straps on M5 and M6 in partitions and top alike.
The top's mesh is on M8 and M9, fed from VDD and VSS bump landings on M9 at a
50 um pitch for each rail over the L-shaped outline. The two rails' arrays
interleave at half a pitch in x and y, and the interleaved array is centred
on the arm's width and the die's height: VSS has the outer columns, by the
capture and tap memories on the left edge and the last pattern memory at the
arm's right end, and VDD the outer rows, one of them over the pattern memory
band. An array started 25 um from the corner left the band and the arm's
right end 35 um from the nearest bump of one rail, with 3.2% of drop. M6 and M8 both run
horizontally, so the top's M8 straps lie on the partitions' M6 strap
positions, one set of y values for all eight. M7 carries the top's signals
and narrow vertical power straps, 0.544 um wide at a pitch of 9.504 um (a
sixth of the partition pitch), which join M6 to M8: a via stack along the
whole M6 to M8 overlap would leave an M7 bar wider than the 0.64 um that M7
allows across. M8 stops 1 um short of the notch floor, since wide M8 needs
1 um of spacing and the router counts the notch as metal, and the
``core_clk`` pin on M5 ends 0.1 um below the notch floor, since a pin that
touches the notch's edge is a short. The static
IR-drop limit of 3% is shared out as 0.5% in the partition and 2.5% at the
top, because the twelve pattern SRAMs draw 36 mW (38.2 mW in the speed grade)
in one 42 um band of the arm. SRAM power is 3.0 mW per ``fakeram_256x64``,
1.0 mW per ``fakeregfile_128x64`` and 0.5 mW for the ``fakeram7_64x28``. The
speed grade scales these with the read clock to 3.18, 1.06 and 0.53 mW.

Size
----

The plan's estimate of 18,000 cells for the top could not hold: its
registers alone come to about 5,300, and the lane logic to about 11,600
cells. The first synthesis, at the slow corner with the partitions as black
boxes, gave these counts, which this document now carries:

==================== ====== =========
unit                 cells  registers
==================== ====== =========
``lane_src``, each   6,161  895
``corridor``         2,364  802
control units        4,347  1,009
top, in all          29,461 5,380
``ffe_half``, each   21,274 2,570
==================== ====== =========

The partition count is for eight taps, the largest allowed. Five to seven
taps gave 16,810, 18,317 and 19,411 cells, so eight taps is the value nearest
the planned 27,000. Scan, the clock tree and timing repair add to these
figures in layout. The whole design comes to about 200,000 cells before
layout, against the plan's 234,000.

Spare cells
-----------

From release 2.1 on, both levels of the grade contain spare cells, so that a
change made after the base layers are fixed needs new metal masks only. The
spares stand in clusters of 15 cells:

==================== ===== ====================================================
function             cells note
==================== ===== ====================================================
inverter             2
buffer               1
NAND2                2
NOR2                 2
XOR2                 2
AOI22                1
OAI22                1
AO22                 1     makes a 2:1 mux with an inverter, since ASAP7 has no
                           mux cell
scan register (SDFH) 2     the design's own scan register type, on ``core_clk``
tie-low              1     its net ties every spare input
==================== ===== ====================================================

Each spare has the drive strength and threshold voltage that the level's
netlist uses most for its function, so that a spare put into service times
like the logic around it. The count leaves out cells that the flow may not
use and cells that it fixed itself (the partition's output paths), and a
function that the netlist lacks (AOI22, OAI22 and AO22 in the partition)
takes its x1 cell in the netlist's most used threshold voltage. The place and contents of every cluster are listed
in the table that the build writes (Integration notes, Release 2.1).

The clusters are placed after global placement and before the clock tree, on
a regular grid over the standard-cell area, as fixed cells that repair never
sizes, moves or removes. Every spare input is tied to the tie-low net of its
cluster, and every output is left open. The combinational spares and the tie
cells are dont_touch from the start. The spare registers are connected to
``core_clk`` and stay free of dont_touch until the tree is built, because the
tree builder must reconnect their clock pins and refuses to do so on a
dont_touch instance (Design review, R18). The tree balances them as sinks, so
that an ECO can use them without changing the tree, and they are dont_touch
from then on. An ECO clears dont_touch on a spare before it moves one of its
inputs off the tie net.

The spare registers have D, scan enable and scan input tied, stay out of the
scan chains, and their state after reset is unknown. The project's floorplan
and scan checks count them apart, so that an unstitched spare is not taken
for a scan fault. The scan coverage of a spare register that an ECO puts into
service is lost. Cell figures of both grade levels give the spares apart
("of which spares").

================================= ======================== ========================
item                              ``ffe_half_g112``        ``txffe_g112``
================================= ======================== ========================
area covered by the grid          the partition's core     the arm and the corridor
grid over the core box            2 x 6                    15 x 9
grid pitch in x and y             24.9 x 20.7 um           30.7 x 31.1 um
register to nearest cluster       about 23 um              about 31 um
clusters                          12                       43, where the grid point
                                                           is off the partitions,
                                                           SRAMs and notch
spare cells                       180, of which 24         645, of which 86
                                  registers                registers
spare cell area                   24.8 um2                 87.1 um2
================================= ======================== ========================

A grid point is kept where its cluster, with a clearance of 1 um in the
partition and 2 um in the top, lies inside the core and off the macros, the
hard placement blockages and the placement regions (the partition's output
band and table band). The cluster then takes the nearest free sites in two
rows there, off the tap cells and the fixed output paths.

The partition's cell area after the scan swap, spares included, may be at
most 52.5% of its core box (49.842 x 124.470 um, 6,203.8 um2), which is
3,257 um2. Release 1.x's netlist takes 3,231.4 um2 of it, which leaves
25.6 um2 for the spares. A cluster at the netlist's most used drives takes
2.07 um2, so a 2 x 7 grid (29.0 um2) does not fit, and the partition has a
2 x 6 grid. Its 12 areas of 24.9 x 20.7 um put a register at most about
12.5 um across and 10.4 um along the height from a cluster, 23 um in all.
The partition's cell area after the scan swap comes to 3,256.2 um2 (52.49%),
the floorplan keeps its 52%, and release 1.x's die, core and pins stay where
they are. The top's spares have no bound beyond its outline.

Targets
-------

====================================================================== =========================================
target                                                                 measured by
====================================================================== =========================================
setup at SS, 0.63 V, 100 C, 5% OCV, 0.903 ns (grade 0.853 ns), 27 ps   sign-off at each level, flat timing script
hold at SS and FF, 8 ps                                                sign-off at each level, flat timing script
insertion at most 595 ps, skew at most 100 ps                          own script, flat
SLVT at most 28% of cells                                              own script, each level and total
latency at most 11 cycles, equal on all partitions                     testbench figures
96 symbols per lane per cycle                                          testbench figure
static IR drop at most 3% per rail                                     sign-off at each level, and their sum
bus within +/-45 ps of its ``fwd_clk``, high time                      sign-off port budgets, skew report
45 to 55%, lane pair within 60 ps
====================================================================== =========================================

RTL freeze
----------

The RTL (``rtl/`` and the SRAM models in ``sim/``) is frozen at commit
f80ad8c, where it last changed, to end a register front-end case that a
testbench run showed. Both levels were taken to GDS and through sign-off on
it. The testbench passes on it and reaches 91.1% of the lines and 93.5% of
the branches at the top and all of them in the partition (sign-off's
coverage check, limit 90%). Sign-off's mutants check passes at both levels,
and since the testbench run ``frontedges`` every mutant of its draw is caught
or proved equivalent. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The die's bounding box is 461.592 um by 281.880 um,
130,113.6 um2; the L-shaped die itself, less the notch, is 106,684.6 um2.

Release 1.1 changes the register front end after the freeze, by an ECO on
release 1.0's routed top (Design review, R13). The frozen sources stay as
they are, so that the build still gives release 1.0's layouts. The RTL change
and the testbench's are patches in ``eco/``, which the build applies to a
copy of the sources, and the layout change is one gate ahead of the request
sampler, placed, repaired and routed by a script on the routed database. The
partitions do not change.

Release 2.1 changes the top after the freeze a second time, by a metal-only
ECO on the routed top of the grade's base (`Release 2.1`_). Its patches are
applied to a second copy of the sources, made from release 1.1's, so the
frozen sources and release 1.1's copy stay as they are, and releases 1.0 and
1.1 and the base still build from them.

Releases 2.2 and 3.1 change the register front end of the grade's error
insertion top and of release 3.0's top, and lay both tops out again
(`Releases 2.2 and 3.1`_).

Speed grade 112.5 GBd
---------------------

Release 2.0 is a speed grade of the block for lanes at 112.5 GBd. It is the
same design at a faster clock, with release 1.1's RTL and cycle behaviour (the
register front end's reset fix included) and release 1.x's outline,
floorplan, pins and pin order, laid out again at the faster period so that it
drops into the same place in the chip (Integration notes, Speed grade
112.5 GBd). ``core_clk`` and ``fwd_clk0`` to ``fwd_clk7`` run at
112.5 GBd / 96 = 1.171875 GHz, and the grade is signed off at a period of
0.853 ns, which is 853.3 ps rounded down. ``cap_clk`` (4.0 ns), ``reg_clk``
(10 ns) and the shift mode (10 ns) do not change. Releases 1.0 and 1.1 stay
buildable from the same checkout with unchanged figures.

The grade's configurations are ``ffe_half_g112`` and ``txffe_g112``, of the
modules ``ffe_half`` and ``txffe``. Their flow settings include release 1.x's
and override the period, the netlist, the partition's die and core and the
setup repair moves, and the top's take the grade's partition views. Both are built from the patched copy of the sources
that release 1.1 uses, so the frozen RTL stays as it is, and the grade must
pass release 1.1's testbench unchanged. From release 2.1 on, the two
configurations build the grade's base with spare cells (`Spare cells`_).
Release 2.0's own layouts, which have no spares, are rebuilt from its commit,
67c0f3f.

========================================= ====================================== ==============================================
item                                      release 1.x                            release 2.0
========================================= ====================================== ==============================================
lane rate                                 106.25 GBd                             112.5 GBd
``core_clk`` and ``fwd_clkN`` in ``func`` 1.107 GHz, 0.903 ns                    1.171875 GHz, 0.853 ns
sources                                   frozen RTL (1.0), its patched copy     the patched copy of release 1.1
                                          (1.1)
partition netlist                         synthesized at 0.903 ns                release 1.x's
top netlist                               synthesized at 0.903 ns, and release   synthesized from release 1.1's RTL at 0.853 ns
                                          1.1's ECO on its routed layout
partition core                            from the cell area at 52% and 2.5:1    release 1.x's box, 1.08 1.08 50.922 125.55 um
partition die                             the core and a margin of 1.08 um       release 1.x's box, 0 0 52.015 126.798 um
partition cell area after the scan swap   sets the core                          at most release 1.x's, 3,231.4 um2
setup repair moves                        the flow's defaults, sizing included   threshold voltage swaps, buffer removal and
                                                                                 pin swaps
SRAM power for the static drop            3.0, 1.0 and 0.5 mW                    3.18, 1.06 and 0.53 mW
configurations, each with its own limits  ``ffe_half``, ``txffe``,               ``ffe_half_g112``, ``txffe_g112``
                                          ``txffe_eco`` (1.1)
========================================= ====================================== ==============================================

The ``func`` period of ``core_clk`` is one variable for each configuration,
``CORE_PERIOD_PS`` (903 for releases 1.0 and 1.1, 853 for the grade). It is
set in each configuration's flow settings and in the variables of each
sign-off mode, and the constraints of both levels take it and stop with an
error when it is missing. Every number that derives from the period follows
from it:

======================================================== ================================= ============= =============
budget                                                   derivation                        at 903 ps     at 853 ps
======================================================== ================================= ============= =============
lane rate                                                96 symbols per core cycle         106.25 GBd    112.5 GBd
``core_clk`` and ``fwd_clkN``                            lane rate / 96                    1.107 GHz     1.171875 GHz
``set_max_delay`` on the crossings and the reset ports   one period, rounded down to 10 ps 900 ps        850 ps
``reg_clk`` to ``core_clk`` bound (2.2 and 3.1)          half the period, rounded down     450 ps        420 ps
partition port budgets (inputs and ``scan_out``)         50% of the period                 451.5 ps      426.5 ps
top scan budget in ``func`` (chains 0 to 3, ``scan_en``) half the period                   451.5 ps      426.5 ps
falling edge of ``fwd_clkN``                             45 to 55% of the period           406 to 497 ps 384 to 469 ps
sub-DAC setup and hold at the pins                       0.45 T - 45 ps                    361 ps        339 ps
minimum arm-low time                                     32 ``core_clk`` cycles            29 ns         27 ns
======================================================== ================================= ============= =============

The register port's bound from ``reg_clk`` to ``core_clk`` is a second
variable, ``REG_PORT_BOUND_PS``, set with the period in the configurations
whose front end is mended (``txffe_lp`` and ``txffe_g112_eco``). The held
request is copied into core registers last on C2, at least one period after
its level reaches the synchronizer, so half a period leaves the other half
for the skew of both clocks and setup. The other configurations leave it
unset and keep one period.

With T the period, a bus bit is stable from 45 ps after the rising edge of
its ``fwd_clkN`` to 45 ps before the next one, and the sub-DAC samples on the
falling edge, 0.45 T to 0.55 T after the rising edge. Its setup of
0.45 T - 45 ps and its hold of (T - 45 ps) - 0.55 T are therefore equal.

Every other target stands as for release 1.x:

* setup at SS, and hold at SS and FF, in both modes, with 5% OCV, 27 ps of
  setup uncertainty and 8 ps of hold uncertainty
* ``core_clk`` insertion at most 595 ps to any partition register, and skew
  at most 100 ps across the hierarchy
* every bus bit within +/-45 ps of its ``fwd_clkN`` at the pins, at both
  corners, a high time of 45 to 55%, and the two forwarded clocks of a lane
  within 60 ps of each other
* SLVT at most 28% of all cells over both levels
* a latency of 8 core cycles with a spread of 0 over the eight partitions,
  and 96 symbols per lane per cycle
* static IR drop at most 3% per rail, summed over both levels, shared out as
  0.5% in the partition and 2.5% at the top

The partition keeps release 1.x's synthesized netlist. Synthesis at 853 ps
gave 1.05% more cell area after the scan swap (3,265.0 against 3,231.2 um2),
which the fixed outline at 52% cannot take. The grade's cell area after the
scan swap may not exceed release 1.x's, 3,231.4 um2 as the floorplan check
counts it, so that the partition pitch, the top's outline and every pin stay
where they are. The time is found by threshold voltage first, because the VT
variants of ASAP7 share footprints, and a cell is upsized only where area is
given back elsewhere. The top is synthesized from release 1.1's RTL at
853 ps.

Release 2.1
-----------

The grade is the database that goes to tape-out, so a change made after its
base layers are fixed must be possible on metal masks alone. Release 2.1
therefore has two parts: the grade's base, with spare cells at both levels
(`Spare cells`_), and an ECO on the base's routed top that uses them at once
for error insertion (`Error insertion`_).

The base is built by the grade's configurations, ``ffe_half_g112`` and
``txffe_g112``. It is closed and signed off as release 2.0 was, at 853 ps in
both modes, with release 1.1's testbench locked and unchanged, and its frozen
check keeps release 1.1's ports, pins, pin order and outline. The bound on the
partition's cell area after the scan swap is the one of `Spare cells`_,
3,257 um2 with the spares, in place of release 2.0's 3,231.4 um2.

From release 2.2 on, ``txffe_g112_eco`` lays the top out from its RTL instead
(`Releases 2.2 and 3.1`_). The ECO's rules are kept in
``eco/err_insert/metal_eco.mk``, which the build no longer includes. They
last ran in the build at commit a55ae33, whose ``make err-eco`` gives release
2.1's layout.

The ECO is the configuration ``txffe_g112_eco``, with the grade top's locked
limits, a frozen table whose start is the base's routed top, and the targets
below. Its partitions are the base's. The RTL, model and testbench changes are
patches in ``eco/err_insert/``, which the build applies by a rule of their own
to a second copy of the sources, made from release 1.1's patched copy with
the model. Release 1.1's copy, which release 1.1's ECO and the base read,
stays as it is (Design review, R20). The patched RTL is synthesized as the
reference for equivalence.

The ECO script finds spare cells of the base's routed top by query and maps
the new logic onto them. The netlist keeps register names but not the names
of the RTL's wires, so the script simulates the logic above the named
registers with random values and takes, where the netlist has them, nets
that already carry a term of the decode: the access start with address
bit 3, the address bits 13:4 in two groups, and bits 1:0. The latest of
these terms joins the rest in the last gate, beside the register that it
feeds. The mapping is:

* the decode of ``ERR_INSERT`` and its exclusion from the unmapped addresses,
  in clusters beside ``cfg_regs``
* for each lane, a pulse register with a NOR2 and a NAND2 ahead of it, in a
  cluster beside the decode
* spare buffers about every 70 um where a pulse crosses the arm to its lane
* two XOR2 in a cluster beside each lane's word register

The pulse registers stand beside the decode rather than beside the word
registers, because the decode ends late in the cycle: with the registers
beside the word registers, the paths into lanes 2 and 3 missed setup at SS
by up to 368 ps at placement parasitics. Beside the decode, the long wires
start from a register, and every new path has more than 100 ps of setup
slack after routing.

A spare register has no reset and only an inverted output, so the pulse
register holds the complement of the pulse. Its D is the NAND of the access
term, which carries the core's synchronous reset, and of the rest of the
write decode with the lane's write data bit, and its QN is the pulse, which
the two XOR2 apply to bits 3:2 of the lane word register's input. The four
spare registers that become pulse registers are outside the scan chains, so
they have no scan coverage.

The router moves neighbouring nets and clock trunks when it routes a changed
net on a routed database, and lowering its top layer there stops at the old
guides. To keep every other wire, the wires to be held are made special nets
from the DEF, the changed nets are routed on M2 to M4, and their wiring is
spliced back into the base. Only the masks from M1 to M4, with the vias
between them, change.

===================================================== ============================
ECO target                                            bound
===================================================== ============================
cells added, removed, resized or moved                0
base layers (the same cells in the same places, fill  unchanged
included)
wires and vias on M5 and above                        unchanged
clock tree (cells, places, sinks)                     unchanged
nets rerouted                                         at most 80
ports, pins, pin order, outline                       the base's
timing, static IR drop, DRC, LVS and every other      the grade's, at 853 ps
limit
===================================================== ============================

The hand-off views of release 2.1 are the ECO's top with the base's
partition, and their pin order equals release 1.1's.

Release 3.0
-----------

Release 3.0 is a low-power revision of the 106.25 GBd block. It has release
1.1's function, cycle for cycle, at 0.903 ns, in release 1.1's outline with
its pins and pin order, so that it drops into the same place in the chip.
Both levels are laid out again, with the grade's spare clusters
(`Spare cells`_). The configurations are ``ffe_half_lp`` and ``txffe_lp``,
of the modules ``ffe_half`` and ``txffe``. They include the locked limits of
``ffe_half`` and ``txffe`` and run release 1.1's testbench unchanged, so the
workload behind the power figures is release 1.1's own. The RTL changes are a
patch in ``eco/lp/``, applied by a rule of its own to a third copy of the
sources, made from release 1.1's patched copy, which only the revision's
configurations read. The partition's RTL does not change.

Every SRAM clock pin is behind a clock gate of the library (``ICG``, test
enable on ``scan_en``), enabled by exactly the enable that the port already
receives, so that no access moves by a cycle. The SRAM models hold their read
data while disabled. A gate passes a rising edge of its clock only when its
enable was high before that edge.

=============================== ======== ===== =============================================
gate                            clock    count enable
=============================== ======== ===== =============================================
``u_laneL.u_patB.u_gate``       core_clk 12    ``ce``: the lane reads its pattern, or a
                                               register access to bank B
``u_cap.u_bankK.u_gate_write``  cap_clk  2     ``wen``: a capture write to bank K
``u_cap.u_bankK.u_gate_read``   core_clk 2     ``ren``: a read of bank K by the adapter or
                                               the register port
``u_tap.u_gate``                core_clk 1     ``ce``: the adapter, the table builder or the
                                               register port owns the tap memory
=============================== ======== ===== =============================================

Register groups that hold their value for long stretches are behind 39
further gates at the top, 1,292 registers in all. Each enable is that group's
own load condition in release 1.1's RTL, with its synchronous reset where it
has one, never a mode bit alone. A stopped lane therefore still does its stop
and start work on every cycle: its generators load their seed or zero, its
row is cleared, its valid bits flush, it sends the idle word and it takes
``LANE_CFG`` under ``cfg_load``.

================================= ========= ======================================================
group                             registers enable
================================= ========= ======================================================
lane configuration, per lane      19        ``cfg_load`` (stopped and flushed)
PRBS generator p, per lane        7 to 31   ``!run || source_q == p``
``cfg_regs`` request              118       ``start``
``cfg_regs`` pattern staging      32        reset, or a write to a stopped lane's pattern word 0
``cfg_regs`` control registers    225       reset, or a write to a control or lane register
``tbl_build`` store               232       ``store_en``
``tbl_build`` entry pipeline      91        reset, or the builder not idle
``droop_adapt`` pass count        32        reset, or the pass ending
``droop_adapt`` walk, sample,     68        the states that load them (start, write, capture,
update                                      update)
``cap_if`` count                  10        ``cap_srst_n`` low, ``ready`` on an armed capture,
                                            or a capture write
``corridor`` table entry          16        a table write to any partition
================================= ========= ======================================================

An unselected PRBS generator is gated only while it holds zero. On every
stopped cycle its gate is open and it loads zero, since ``source_q`` takes
the same source on that edge, and zero is its own next state, so the lane
word, the OR of the six generators, does not change while its gate is
closed. Two assertions in ``lane_src`` check this in every testbench run:
``source_q`` does not change while the lane runs, and an unselected
generator is zero on the first running cycle. The enables are register
outputs or short cones, and each gate's setup at SS is part of the sign-off
timing.

The layout keeps release 1.1's bus path: the output registers, port buffers,
forwarded clock gate and delay line, and the output registers' clock subtree,
which the partition's tree builds first with release 1.x's buffers. Each SRAM
gate stands beside its macro in the place of release 1.x's SRAM clock buffer,
fed from the tree one level above the input of the nearest leaf of its clock,
so that the gate is tapped earlier by its own delay and the SRAM's clock pin
arrives with the registers. Fed at the leaf's input, as in release 3.0's
run, the pins arrived up to 76 ps after the latest register at SS. The trees behind the register gates are built before the clock trees,
which then balance each gate by the latency behind it.

============================================ ========================== ==========================
target                                       release 1.1                release 3.0
============================================ ========================== ==========================
top ``power_mw``, locked workload            171.0 mW                   at most 125 mW
top ``power_mw``, pattern workload (power    98.06 mW                   at least 5% lower
check alone, partitions not counted)
top's own cells, locked workload             16.45 mW                   at least 10% lower, gates
                                                                        included
partition ``power_mw``                       8.51 mW                    at most 8.0 mW
partition cell area after the scan swap      3,231.2 um2 (no spares)    at most 52.5% of the core
                                                                        (3,257 um2), spares
                                                                        included
outline, pins, pin order                     release 1.1's              unchanged (frozen check)
every other target at 0.903 ns               release 1.1's              met
============================================ ========================== ==========================

The pattern workload is the run of the locked testbench that reads the
pattern memories of every lane longest, ``test=patterns``, at the
constraints' clock periods (``+reg_ns=10 +cap_ns=4``). It is named in the
``[power]`` table of a variant of each top configuration and measured with
sign-off's power check alone, which counts no partition.

The revision's own testbench (``tests/lp``) runs beside the locked one, on
the revision's RTL and on both netlists, and in sign-off's coverage and
mutants checks of ``txffe_lp``:

========================= ===========================================================================
run                       what it checks
========================= ===========================================================================
``gates``                 every memory and register group idle for 200 to 500 cycles, then accessed;
                          the first read returns the new data, and a counter on every gate cell shows
                          top register gates closed in the idle windows
``restart``               lanes stopped in mid-pattern and mid-sequence and started again with a new,
                          the same or a rewritten seed; every sample against the model
``sourcechange``          every lane runs every source after every other (56 ordered pairs)
``memories``              an idle lane's pattern memory and the tap memory written and read while the
                          other lanes run, then played back
``abort``                 a capture aborted after 1 to 1,023 samples by either reset and armed again;
                          the new capture stores from row 0
``stateresets`` (3 runs)  each reset at its minimum length while idle, running, loading tables,
                          capturing and adapting
========================= ===========================================================================

The revision's SRAM models flag every rising edge of a clock pin while that
port's enable is low, so every testbench run on RTL and netlists checks that
the gates close. Scan shift opens every gate (``+sram_ungated`` turns the
check off there). The four-state run checks that the enable and test enable
of every gate are known once the three resets have acted. Each of these
checks fails on release 1.1's copy, and five gates enabled by a mode bit in
place of their registers' own load conditions are each caught.

Releases 2.2 and 3.1
--------------------

Releases 2.2 and 3.1 mend the register front end of the two tops that are
delivered, the grade's error insertion top (``txffe_g112_eco``, release 2.2)
and the low-power revision (``txffe_lp``, release 3.1). Their function,
outlines, pins and pin order are otherwise those of releases 2.1 and 3.0, and
their partitions are unchanged. The front end now behaves as the interface
document gives (Interface, Register port protocol) in three cases:

* The acknowledge level and the held read data follow the request level
  alone, and the core's reset leaves them. An access that the core finished
  before its reset is acknowledged once, with its own data, and is never
  carried out again.
* A record that ``reg_ack`` was shown, cleared when ``reg_req`` is sampled
  low, survives a reset of either side alone, so a request still held after
  its acknowledge is not taken again on E5. Both resets together clear it,
  as at power-up.
* The front end takes no request once the reset's asynchronous level has
  reached it, so none is taken on A1 or A2.

The change is the patch ``eco/reg_port/reg_if.patch``, applied to the
revision's copy of the sources and to the grade's error insertion copy.
Releases 1.0, 1.1 and 2.0 keep release 1.1's front end and build as before.
The change adds three registers and alters the load terms of all 32 read
data registers, which synthesis had merged with the core's reset into the
read multiplexer, so both tops are laid out again from their RTL, with the
settings of release 2.1's base and of release 3.0, rather than changed on
metal. The bound from ``reg_clk`` to ``core_clk``
is half a period for both (``REG_PORT_BOUND_PS``, `Speed grade 112.5 GBd`_).
Release 2.2's frozen check keeps the grade base's ports, pins, pin order and
outline, and release 3.1's those of release 1.1.

The front end's own testbench (``tests/reg_port``) runs beside the locked
one, on the RTL copies and on both netlists of each top, and in sign-off's
coverage and mutants checks of both:

========= ======================================================================
run       what it checks
========= ======================================================================
``core``  a write, an ``ID`` read and a seed read cut by a core reset at its
          minimum length just after the front end takes the acknowledge, with
          ``reg_req`` lowered 0 to 2 cycles after ``reg_ack`` or held through
          the reset; the register reads its reset value afterwards, a read
          returns its own data, and no ``reg_ack`` rises without a request
``front`` a read, a table load and (in release 2.2) an error insertion
          acknowledged on A1 or A2 of a front end reset at its minimum length,
          with ``reg_req`` lowered before E4, between E4 and E5 and after E5,
          then other values on the bus; exactly one access and acknowledge,
          and ``CONTROL`` still 0
``keep``  a host waiting when a front end reset comes, requests raised during
          it, and a request held through a core reset are each answered once
========= ======================================================================

Each run goes at ``reg_clk``'s own 10 ns and again at 2.5 ns. Every case that
shows one of the faults fails on the copies with the patch reversed
(``make reg-port-fault``).
