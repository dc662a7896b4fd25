Interface
=========

This is what is seen at the ports and registers of ``txffe`` and
``ffe_half``. Times are given for the ``func`` mode.

Top ports
---------

=================== ===== ===== ======== ===================================================
port                dir   width clock    notes
=================== ===== ===== ======== ===================================================
``core_clk``        in    1              1.107 GHz, at the notch's inner corner
                                         (1.171875 GHz in the 112.5 GBd grade)
``core_rst_n``      in    1     async    active low, at least 16 ``core_clk`` cycles
``cap_rst_n``       in    1     async    active low, at least 8 ``cap_clk`` cycles
``reg_rst_n``       in    1     async    active low, at least 8 ``reg_clk`` cycles
``reg_clk``         in    1              100 MHz
``reg_req``         in    1     reg_clk  request level
``reg_we``          in    1     reg_clk  1 for a write, held with ``reg_req``
``reg_addr``        in    14    reg_clk  word address, held with ``reg_req``
``reg_wdata``       in    32    reg_clk  held with ``reg_req``
``reg_ack``         out   1     reg_clk  acknowledge level
``reg_rdata``       out   32    reg_clk  valid while ``reg_ack`` is high
``cap_clk``         in    1              250 MHz, forwarded with the capture data
``cap_valid``       in    1     cap_clk  ``cap_data`` holds a sample
``cap_data``        in    16    cap_clk  pulse-response sample, signed
``scan_en``         in    1              0 in ``func``
``scan_in``         in    N              one per top chain
``scan_out``        out   N              one per top chain
``dac0_data`` ..    out   384   fwd_clkN sample j in bits 8j+7:8j, changes on the rising edge
``dac7_data``                            of ``fwd_clkN``, sampled by the DAC on the falling edge
``fwd_clk0`` ..     out   1              ``core_clk`` forwarded by partition N
``fwd_clk7``
=================== ===== ===== ======== ===================================================

Inputs on ``reg_clk`` are budgeted at 4.0 ns after the clock and outputs at
4.5 ns. ``cap_data`` and ``cap_valid`` arrive between 0.4 ns and 2.0 ns after
``cap_clk``. Every bit of ``dacN_data`` changes within +/-45 ps of the rising
edge of ``fwd_clkN`` at the pins, at both corners, and ``fwd_clkN`` is high
for 45% to 55% of the period. ``fwd_clk(2k)`` and ``fwd_clk(2k+1)`` arrive
within 60 ps of each other.

Partition ports
---------------

================= ===== ======= ====== ==========================================
port              dir   width   edge   notes
================= ===== ======= ====== ==========================================
``core_clk``      in    1       top    centre
``core_srst_n``   in    1       top    synchronous, active low
``sym_in``        in    192     top    96 symbols, in symbol order left to right
``tbl_we``        in    1       top    write one shadow entry
``tbl_addr``      in    6       top    shadow address
``tbl_wdata``     in    10      top    signed entry
``tbl_commit``    in    1       top    shadow to active on one edge
``scan_en``       in    1       top
``scan_in``       in    4       top    one chain each
``scan_out``      out   4       top
``dac_data``      out   384     bottom sample j in bits 8j+7:8j, in sample order left to right
``fwd_clk``       out   1       bottom centre, between samples 23 and 24
================= ===== ======= ====== ==========================================

All inputs are synchronous to ``core_clk``. ``dac_data`` leaves registers on
``core_clk`` and changes within +/-45 ps of the rising edge of ``fwd_clk``
at the pins. A write and a commit on the same edge commit the shadow as it
was before the write, and the write lands in the shadow.

Register port protocol
----------------------

The port is a four-phase request and acknowledge on ``reg_clk``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block carries out the access in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once it
   has seen ``reg_ack`` low.

The front end samples ``reg_req`` on every ``reg_clk`` edge and raises its
request level to the core on the edge that first samples it high (R0),
except just after a reset of the front end, as described below. A request
first sampled high on the edge after the one on which ``reg_ack`` fell is
taken on the next edge, which is then its R0. The core's
synchronizer takes that level on the
first two ``core_clk`` edges after R0, and the access is carried out on the
third (C3): a register write takes effect on C3, so a ``CONTROL`` write that
sets a run bit makes C3 edge 0 of that lane's pipeline. The core raises its
acknowledge level on C3, and the front end raises ``reg_ack``, with
``reg_rdata``, on the second ``reg_clk`` edge after that, through its own
synchronizer. Without metastability these counts are exact, so a testbench
can place edge 0 from the port timing alone. They hold for every register.
Memory accesses take longer and acknowledge later: a pattern memory write
acknowledges on C3 and writes the memory on C4, a pattern memory read
acknowledges on C5, a tap memory access once the tap memory is granted to it,
and a capture read once the adapter has finished its own read. A transfer takes about 8 ``reg_clk`` cycles.
Every access is acknowledged, including one that is refused or that names no
register. No access is carried out while the core is in reset.
A request that the core has not carried out when its reset comes waits, and
is carried out and acknowledged once the reset ends. An access that the core
finished before its reset is acknowledged, with its own read data, on the
edges that the counts give, during the reset or after it, and is not carried
out again. A memory access that ends on an edge on which the core's reset is
already asserted is not acknowledged, and is carried out again once the reset
ends.

Around a reset of the front end alone, ``reg_clk`` rising edges are counted
from the first one after ``reg_rst_n`` falls (A1) or rises (E1). The reset's
path from the port into the front end is bounded at one ``core_clk`` period
(900 ps, 850 ps in the speed grade), so a fall less than that before an edge
can move A1 to the next edge, and a release within the reset synchronizer's
recovery time of an edge can move E1 to the next edge. The front end takes no
request from A1 on: on A1 and A2 it sees the reset's asynchronous level, and
its synchronous reset acts from A3 to E4. E5 is the first edge on which it is
out of reset. ``reg_ack`` rises or stays high on A1 and A2 where the counts
above place it there, and is low from A3 on. A request taken before A1 can
still be carried out after ``reg_rst_n`` falls, because its level and the
front end's reset state reach the core through separate synchronizers
(Manganite-TXFFE specification, Resets). A request that is high on E5 or on
any later edge is taken, whether it was raised during the reset or held high
through it:

========================================== ===========================
``reg_req``                                R0
========================================== ===========================
held through the reset, or raised during   E5
it or before E6 and high on E4 or E5
first high on E6 or later                  the first edge that samples
                                           it high
========================================== ===========================

A request whose acknowledge was shown is not held through the reset in this
sense. If ``reg_ack`` was high when an edge sampled ``reg_req`` high, before
the reset or on A1 or A2, and no edge has sampled ``reg_req`` low since,
nothing is taken on E5, and ``reg_ack`` stays low. The host's next request is
taken once ``reg_req`` has been sampled low and rises again. A reset of the
core alone keeps that record. It is cleared on a ``reg_clk`` edge on which
the front end's reset is asserted and the core's reset, passed through a
two-register synchronizer on ``reg_clk``, is seen, as at power-up, so after
both resets together a request held high is taken on E5 as the table gives.

The host must hold ``reg_req`` until ``reg_ack`` is high. A request that is
lowered before E5 is not carried out if ``reg_req`` is low on E4, and is
taken on E5 all the same if ``reg_req`` is high on E4, with ``reg_we``,
``reg_addr`` and ``reg_wdata`` as they are on E5, because the front end notes
a request on E3 and E4 and takes it on the first edge out of reset.
Release 1.0 did the same for a request first seen on E3 or E4.

From R0 on, the counts above hold for the first request as for any other,
provided that the core's synchronous reset has ended at R0, which it does on
the fourth ``core_clk`` edge after ``core_rst_n`` is released, and that no
access interrupted by the reset is still open in the core. With the core in reset across the
release, the request is taken on its R0 and carried out, and acknowledged
once, after the core's reset ends. An access still open in the core when the front end's
request level falls ends without an acknowledge, and a request taken after
the reset is carried out once that access has ended.

A host that was waiting for ``reg_ack`` when the reset came keeps
``reg_req`` high, so its access is taken again on E5 and acknowledged once.
If the core had carried out that access before the reset cut its
acknowledge, it is carried out a second time. A read then returns the
register's value at the second access. A write of a ``RW`` register, a tap
word or a pattern memory part writes the same value again, and a pattern
memory write of an odd part writes the same 64-bit word again, because the
staging register still holds its low half. A repeated write has an effect
of its own only where a bit acts on writing: ``ERROR`` bits that were set
again between the two accesses are cleared, ``TBL_CTRL`` bits 3:0 and 8
request a second load or commit, ``CAP_CTRL`` bit 28 starts a second
capture, or is refused with ``ERROR`` bit 4 while the first is busy, and
``CAP_CTRL`` bit 30 releases a capture that has completed since, and from
release 2.1 on an ``ERR_INSERT`` write inserts a second error in each lane
that it names. A host that issues such writes reads the register back after a
reset of the front end alone. ``ERR_INSERT`` reads 0, so the host cannot tell
whether its write acted twice.

Release 1.0 took a request only on a rising ``reg_req``. A request held high
through the reset, raised while ``reg_rst_n`` was asserted, or first seen on
E1 or E2, was not taken until ``reg_req`` had been seen low and rose again,
so a four-phase host that kept it high waited for ``reg_ack`` indefinitely.

The front end above is that of releases 2.2 and 3.1. Releases 1.1, 2.0, 2.1
and 3.0 have release 1.1's, which differs in three cases. It can take a
request on A1 or A2 where the reset's level has not reached it, and only the
order of two synchronizers keeps that request from the core. The core's
reset clears its acknowledge level and read data, so a core reset after the
core has carried out an access, while the front end still drives its request
level, makes the core carry the access out again on the reset state, a read
in that window returns 0, and ``reg_ack`` can fall while ``reg_req`` is high
and rise again with ``reg_req`` low. After a reset of the front end, a
request still held high after its acknowledge is taken again on E5, with
``reg_we``, ``reg_addr`` and ``reg_wdata`` as they are then.

Register map
------------

Addresses are 14-bit word addresses and data is 32 bits wide. Bits that are
not listed read 0 and are ignored on writes. An address that names nothing
reads 0, and a write to it is ignored. Both set ``ERROR.unmapped``.

========================== ========== ==== ===============================================================================================
address                    name       type contents
========================== ========== ==== ===============================================================================================
0x0000                     ID         RO   0x54584645
0x0001                     CONFIG     RO   [3:0] ``NUM_TAPS``, [7:4] ``TBL_W`` - 8
0x0002                     CONTROL    RW   [3:0] run bits of lanes 3 to 0
0x0003                     STATUS     RO   see below
0x0004                     ERROR      W1C  sticky errors, see below
0x0005                     TBL_CTRL   RW   see below
0x0006                     CAP_CTRL   RW   see below
0x0007                     ADAPT_CTRL RW   [3:0] adapter enables of lanes 3 to 0, [11:8] step
0x0008                     PASS_COUNT RO   [8l+7:8l] completed adapter passes of lane l, modulo 256
0x0009                     ERR_INSERT WO   [3:0] insert one symbol error in lanes 3 to 0 (release 2.1), reads 0
0x0010 + 4l                LANE_CFG   RW   lane l: [2:0] source, [4] q, [5] gray, [6] precode, [15:8] user pattern rows - 1, [17:16] level
0x0011 + 4l                LANE_SEED  RW   lane l: [30:0] PRBS seed
0x0400 + 16l + w           TAP        RW   tap memory word w of lane l, [27:0]
0x0800 + m                 CAPTURE    RO   capture samples 2m ([15:0]) and 2m + 1 ([31:16]), m < 512
0x2000 + 0x800 l + 8 r + q PATTERN    RW   pattern memory of lane l, row r, part q, q < 6
========================== ========== ==== ===============================================================================================

``ERR_INSERT`` exists from release 2.1 on, and neither a read nor a write of
it sets ``ERROR.unmapped``. In earlier releases 0x0009 names nothing.

All registers reset to 0 on the core reset, except ``LANE_SEED``, which
resets to 0x7FFFFFFF. The memories have no reset.

``STATUS``:

===== ==================================================================
bits  meaning
===== ==================================================================
3:0   lanes running (the core-domain run bits)
7:4   lanes whose shadow tables are valid
8     the table builder is loading
9     a commit request is pending
10    a load request is pending
12:11 capture state: 0 idle, 1 armed, 2 done seen, 3 releasing (also after a reset of either side, until the minimum arm-low time has passed and ``done`` is seen low)
13    an adapter pass is running, from the ``CAP_CTRL`` write that starts it, through its capture, until ``PASS_COUNT`` counts it
14    the capture side is in reset, as seen in the core domain
===== ==================================================================

``ERROR`` (write 1 to clear):

===== ==================================================================
bit   set when
===== ==================================================================
0     a pattern memory access names a running lane
1     a tap memory write names a lane whose adapter is enabled
2     a commit request is refused because a shadow is invalid
3     a capture memory read is made while no capture is done (it reads 0)
4     a capture start is refused (capture busy, or adapter not enabled)
5     an access names no register
6     a capture or pass was aborted (done fell while armed, or the capture side was reset)
===== ==================================================================

A bit that is set on the edge of the write that clears it stays set.

``TBL_CTRL``:

===== ===== ============================================================
bits  type  meaning
===== ===== ============================================================
3:0   W1S   request a load of lanes 3 to 0; reads the pending loads
8     W1S   request a commit; reads 1 while a commit is pending
9     RW    hold: commits wait while it is set
===== ===== ============================================================

``CAP_CTRL``:

====== ===== ===========================================================
bits   type  meaning
====== ===== ===========================================================
1:0    RW    lane of the capture and of an adapter pass
7:4    RW    spacing u, samples per symbol
25:16  RW    cursor index c
28     W1S   start a capture (raise ``arm``)
29     W     with bit 28: run an adapter pass on the capture
30     W1S   release a capture that was started without a pass
====== ===== ===========================================================

``ERR_INSERT`` (write only, reads 0):

===== ==================================================================
bits  meaning
===== ==================================================================
3:0   a 1 in bit l inverts symbol 1 of one word of lane l
===== ==================================================================

A write is carried out on C3, as a write of any other control register is.
The word that takes the inversion, the samples that show it, and what a
reset does to a write are given in the specification (Manganite-TXFFE
specification, Error insertion).

Pattern memory
--------------

Row r of lane l holds symbols 0 to 95 of that row, in three memories of 64
bits: memory p holds symbols 32 p to 32 p + 31, symbol 32 p + i in bits
2i+1:2i. Part q of a row is bits 32 (q mod 2) + 31 : 32 (q mod 2) of memory
q / 2. A write of an even part is held in the staging register, and a write
of the odd part that follows writes the whole 64-bit memory word, with the
held part as its low half. The core reset clears the staging register, so an
odd part written after a core reset, or carried out again after one, writes 0
as its low half. A read returns the named part. Parts 6 and 7 name
nothing, and count as unmapped before the running-lane check. A write to
``CAPTURE`` is ignored without an error, and ``CAP_CTRL`` bits 28 to 30 read
as 0.

A pattern memory access names a running lane if that lane's run bit is set.
It is acknowledged at once: a write is dropped and a read returns 0, and
``ERROR`` bit 0 is set. So the lane's output never changes, and the port never
stalls.

Requests that meet
------------------

================================================ =====================================================
case                                             outcome
================================================ =====================================================
``CONTROL`` run bit set while a pattern access   the access is carried out before or after the run bit
to that lane is in flight                        changes, in the order the host issued them; there is
                                                 one request at a time, so they cannot overlap
tap memory: adapter update, builder burst and    fixed priority: adapter (its read, update and write-back
register access on one cycle                     are atomic), then builder, then register
tap write to a lane whose adapter is enabled     refused, ``ERROR`` bit 1, memory unchanged
adapter enable cleared during its lane's pass    the pass completes; later tap writes are accepted
capture memory: adapter read and register read   the adapter first; the register read waits
load requested for a lane that is loading        the running load completes, and the lane is loaded again
commit request while hold is set or loads wait   served once hold is clear and no load is pending or running
commit request with any shadow invalid           judged when it would be served: dropped, ``ERROR`` bit 2
two lanes' loads requested together              served in lane order 0 to 3
capture start while a capture is armed or done   refused, ``ERROR`` bit 4
capture start while the capture is releasing     held, and carried out once ``done`` is seen low
capture start with pass, lane's adapter disabled refused, ``ERROR`` bit 4
release while no capture is done                 ignored
``ERR_INSERT`` write close to a ``CONTROL``      the inversion falls on the word that the lane word
write that starts or stops the lane              register takes on the core edge after C3, a pattern
                                                 or an idle word (Manganite-TXFFE specification,
                                                 Error insertion)
================================================ =====================================================

Capture and adapter use
-----------------------

To capture without adapting, write ``CAP_CTRL`` with bit 28 set and bit 29
clear, wait for ``STATUS`` capture state 2, read ``CAPTURE``, and write bit
30 to release. To adapt a lane, enable its adapter in ``ADAPT_CTRL``, set the
tap words' update bits, targets and step, and write ``CAP_CTRL`` with bits 28
and 29 set. The pass ends when ``STATUS`` bit 13 falls and ``PASS_COUNT``
counts up, and its commit then follows the rules of ``TBL_CTRL``.
