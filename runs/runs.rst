Runs
====

Each row is one run of a level, with the figures of its last stage. Setup and
hold are at SS and FF with 5% OCV, from one-corner sessions on extracted
parasitics after routing, and from placement parasitics before it. The
records beside this table give the cause and fix of each run that decided
something.

===================== ========= ====== ======== ========= ======== ================== ===== =========== ======================
run                   commit    stage  WNS (ps) TNS (ps)  hold     overflow           DRC   area (um2)  record
===================== ========= ====== ======== ========= ======== ================== ===== =========== ======================
ffe_half synthesis    a32e746   synth  +3       0         n/a      n/a                n/a   2,644       sizing.rst
txffe synthesis       7bb2f3b   synth  met      0         n/a      n/a                n/a   4,100       sizing.rst
ffe_half place 1      e0f573b   place  -101.6   n/a       n/a      n/a                n/a   n/a         ffe_half_place1.rst
ffe_half place 2      e0f573b   place  -34.0    n/a       -8.8     n/a                n/a   3,045       ffe_half_place1.rst
txffe place 1         20cfce7   place  -269     n/a       n/a      n/a                n/a   4,100       txffe_place1.rst
ffe_half route 1      2575500   route  0.0      0         +8.1     23                 0     3,704       ffe_half_route.rst
ffe_half route 3      2575500   route  +12.4    0         +8.9     34                 0     3,670       ffe_half_route.rst
txffe route 1         9ea1968   route  +18.4    0         +8.3     45                 2     67,282      txffe_route.rst
txffe route 5         9ea1968   route  +18.4    0         +3.0     0                  0     67,282      txffe_route.rst
===================== ========= ====== ======== ========= ======== ================== ===== =========== ======================
