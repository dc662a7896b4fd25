Top sign-off
============

Both levels were built from a clean build folder with ``make`` at commit
053851d: the partition to GDS with its three timing views and abstract, then
the top to GDS on those views. The flow repeats exactly at a fixed thread
count (four), and the partition's routed database, slacks and figures were
the same as in the runs of the earlier records.

Run 1, the first whole run of the top
-------------------------------------

``signoff run signoff/txffe.toml -j 4`` at commit ab25886, on the layout of
053851d and the partition's passing run of 053851d.

Every check of timing, clocks, constraints, layout, LVS, equivalence, the
testbench and coverage passed. Two failed:

- ir: the static drop at the top was 3.20% on VDD (22.4 mV at the last
  pattern memory, ``u_lane3.u_pat2``, at the arm's right end) and 2.96% on VSS
  (20.7 mV at the tap memory on the left edge), against the top's 2.5%.
- electrical: the port buffer item, which stands open with its reason in
  ``signoff/pending``.

Cause. The drop map of the run showed 2 to 4 mV over most of the arm and 17
to 22 mV in the pattern memory band along the top edge and along the left
edge. The bump array started 25 um from the die corner for VDD and 50 um for
VSS. The top row of VDD bumps was then at 225 um, 35 um below the band, and
the VDD column at 275 um was dropped over the arm because its landing would
have crossed the notch; the leftmost VSS column was at 50 um. The sign-off
grid takes 0.4 ohm a square on M8 and M9, so 35 um of mesh costs more than
the whole via stack.

Trials. The sign-off command's own drop analysis of this routed grid was
rerun by hand in a scratch folder with the feed points moved, each rail
still on a 50 um grid and the rails interleaved at half a pitch:

=========================================================== ======= =======
bump array (VDD origin; VSS origin), um                     VDD %   VSS %
=========================================================== ======= =======
(25, 25); (50, 50), as in run 1                             3.20    2.96
(13.5, 15.9); (38.5, 40.9), centred, VDD outer row/column   1.25    2.71
(38.5, 40.9); (13.5, 15.9), centred, VSS outer row/column   2.21    1.76
(33, 40.9); (8, 15.9)                                       2.31    1.64
(13.5, 40.9); (38.5, 15.9)                                  1.45    2.59
(38.5, 15.9); (13.5, 40.9), VDD outer rows, VSS outer cols  1.99    1.97
=========================================================== ======= =======

Fix (commit 99b9456). The array is centred on the arm's width and the
die's height, VDD on the outer rows and VSS on the outer columns, the last
row of the table. The grid, the cells and the wires are unchanged; only the
feed points given to sign-off moved.

Run 2
-----

``signoff run signoff/txffe.toml -j 4`` on the content of commit 563044b,
the layout rebuilt with ``make`` (its DEF identical to that of 053851d), and
the partition's passing run of 053851d. The drop check passed, at 2.00% on
VDD and 1.97% on VSS, as the trial had read. The run was stopped during its
DRC check, because the RTL change of run 3 (see ``frontreset.rst``) was to
follow.

Run 3
-----

``signoff run signoff/txffe.toml -j 4 --record`` at commit 1bfd4db, on the
RTL of f80ad8c, the top synthesized and laid out again with ``make`` (0
overflow at global route, 0 violations after detailed route), and the
partition's run of 053851d. Every check passed but two. The port buffer
item stays open as before. The levels check failed, because the partition's
run had been made with the testbench files of the earlier RTL, which the
partition's configuration also reads (``rtl/reg_if.sv`` had changed since).

Run 4
-----

The partition's whole run was repeated on commit 1bfd4db, its layout
unchanged, and then the top's. The results are in
``runs/signoff_ffe_half.txt`` and ``runs/signoff_txffe.txt``:

========== ============= ========== =========== =========== ================
level      verdict       setup (ps) hold (ps)   IR drop     open
========== ============= ========== =========== =========== ================
ffe_half   SIGNOFF PASS  +12.4      +8.9        0.30%       none
txffe      SIGNOFF OPEN  +19.4      +8.0        2.00%       port buffers
========== ============= ========== =========== =========== ================

The top's levels check passed on the partition's run. Both runs were made
with ``--record``, and ``runs/signoff.csv`` holds their figures. The
project's own checks across both levels passed on these layouts, and each
failed on its bad input. Summed with the partition's, the top's drop is
2.28% on VDD and 2.27% on VSS against 3%.
