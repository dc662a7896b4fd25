Top placement 1
===============

The first global placement of the top (commit 20cfce7, synthesis of the RTL
of commit 7bb2f3b, partitions as a placeholder abstract and view) missed the
target of -45 ps by far: WNS -269 ps, with 231 failing endpoints outside the
forwarded buses.

======================================= ======= ==========================================
path                                    slack   cause
======================================= ======= ==========================================
u_half7 scan_out to scan_out            -269 ps the chain leaves the far partition and crosses
                                                440 um to the left edge
u_lane* source_word to prefix_word      -228 ps precode prefix over the whole word, 21 cell
                                                levels with fan-outs up to 32
u_reg_if held address to read data      +56 ps  decoded straight from the held address
======================================= ======= ==========================================

The fixes followed in commit bfb773c: the precode prefix is summed within
16-symbol groups on edge 3 and the group and word carries are resolved on
edge 4 (15 levels), and the held request is copied into core registers before
it is decoded. The scan path is a layout matter: the top's own segment of
each core chain is placed after the last partition, so that the chain ends
near its port. The forwarded buses read about -300 ps before the clock tree
only because the generated clocks have no latency yet, and were judged after
the tree.
