Runs
====

Each row is one run of a level, with the figures of its last stage. Setup and
hold are at SS and FF with 5% OCV, from one-corner sessions on extracted
parasitics after routing, and from placement parasitics before it. The
sign-off rows give the sign-off command's own slacks, and the top's area
counts its cells, SRAMs and partitions. The records beside this table give
the cause and fix of each run that decided something. Run 2 was stopped
once its drop check had passed, since the RTL change of run 3 followed.

Commits marked with a dagger (†) belong to an earlier history of the
project that this repository does not hold. Their files came into the first
commits here in their later state. From 053851d on, every run was made on a
commit of this history, from a clean build folder with ``make`` and four
threads. The overflow column gives the tracks over the adjusted capacity at
the end of global routing, which detailed routing receives, and, where it was
read, the first pass before timing repair ahead of it (first / final).

The rows of the 112.5 GBd grade, from release 1.1 at 853 ps on, are timed at
853 ps, and the others at 903 ps. The rows of release 3.0's trials were built
in the working build between commits 7607fb1 and 68399ca and measured with
sign-off's power, slack and clock checks alone; they give the worst setup and
hold of the trials. The ECO trials' row gives the worst setup
of the first of the six mappings, at placement parasitics; the last one kept
met it with +123 ps. The grade's layouts 1 and 2 were built with ``make`` in
a build folder that already held earlier stages, layout 1 at four threads and
layout 2 at eight. Both levels of layout 2 came out with the same final DEFs
as the release run's build at four threads.

===================== ======== ====== ======== ======== ==== ======== === ========== =======================
run                   commit   stage  WNS (ps) TNS (ps) hold overflow DRC area (um2) record
===================== ======== ====== ======== ======== ==== ======== === ========== =======================
ffe_half synthesis    a32e746† synth  +3       0        n/a  n/a      n/a 2,644      sizing.rst
txffe synthesis       7bb2f3b† synth  met      0        n/a  n/a      n/a 4,100      sizing.rst
ffe_half place 1      e0f573b† place  -101.6   n/a      n/a  n/a      n/a n/a        ffe_half_place1.rst
ffe_half place 2      e0f573b† place  -34.0    n/a      -8.8 n/a      n/a 3,045      ffe_half_place1.rst
txffe place 1         20cfce7† place  -269     n/a      n/a  n/a      n/a 4,100      txffe_place1.rst
ffe_half route 1      2575500† route  0.0      0        +8.1 23       0   3,704      ffe_half_route.rst
ffe_half route 3      2575500† route  +12.4    0        +8.9 710 / 37 0   3,670      ffe_half_route.rst
txffe route 1         9ea1968† route  +18.4    0        +8.3 45       2   67,282     txffe_route.rst
txffe route 5         9ea1968† route  +18.4    0        +3.0 0        0   67,282     txffe_route.rst
ffe_half make         053851d  route  +12.4    0        +8.9 710 / 37 0   3,670      txffe_signoff.rst
txffe sign-off 1      ab25886  route  +19.4    0        +5.6 0        0   67,068     txffe_signoff.rst
txffe sign-off 2      563044b  route  +19.4    0        +5.6 0        0   67,068     txffe_signoff.rst
txffe sign-off 3      1bfd4db  route  +19.4    0        +8.0 0        0   67,077     txffe_signoff.rst
ffe_half sign-off 4   1bfd4db  route  +12.4    0        +8.9 710 / 37 0   3,670      txffe_signoff.rst
txffe sign-off 4      1bfd4db  route  +19.4    0        +8.0 0        0   67,077     txffe_signoff.rst
ffe_half route trials 3217c5b  global n/a      n/a      n/a  25 / 3   n/a n/a        ffe_half_congestion.rst
ffe_half sign-off 5   3217c5b  route  +6.3     0        +9.3 25 / 3   0   3,621      closing.rst
ffe_half release 1.0  b29c5ad  route  +6.3     0        +9.3 25 / 3   0   3,621      closing.rst
txffe release 1.0     b29c5ad  route  +14.0    0        +7.6 1 / 1    0   66,681     closing.rst
ffe_half release 1.1  58105bb  route  +6.3     0        +9.3 25 / 3   0   3,621      eco_front_reset.rst
txffe release 1.1     58105bb  route  +14.0    0        +7.6 1 / 1    0   66,681     eco_front_reset.rst
txffe_eco release 1.1 58105bb  ECO    +14.0    0        +7.6 0        0   66,681     eco_front_reset.rst
release 1.1 at 853 ps 63056d2  flat   -17.2    -275.7   +7.6 n/a      n/a n/a        g112_measure.rst
ffe_half_g112 1       d024963  route  +6.2     0        +4.5 135/100  0   3,602      g112_layout.rst
txffe_g112 1          d024963  route  +14.3    0        +8.7 1 / 1    0   66,680     g112_layout.rst
ffe_half_g112 trials  d024963  global n/a      n/a      n/a  50 / 19  n/a n/a        g112_layout.rst
ffe_half_g112 2       134c4bc  route  +8.2     0        +9.2 50 / 19  0   3,617      g112_layout.rst
txffe_g112 2          134c4bc  route  +14.3    0        +7.8 1 / 1    0   66,668     g112_layout.rst
ffe_half release 2.0  67c0f3f  route  +6.3     0        +9.3 25 / 3   0   3,621      g112_closing.rst
txffe release 2.0     67c0f3f  route  +14.0    0        +7.6 1 / 1    0   66,681     g112_closing.rst
txffe_eco release 2.0 67c0f3f  ECO    +14.0    0        +7.6 0        0   66,681     g112_closing.rst
ffe_half_g112 2.0     67c0f3f  route  +8.2     0        +9.2 50 / 19  0   3,617      g112_closing.rst
txffe_g112 2.0        67c0f3f  route  +14.3    0        +7.8 1 / 1    0   66,668     g112_closing.rst
ffe_half_g112 base    1421ab6  route  +6.3     0        +8.3 45 / 23  0   3,623      g112_spares.rst
txffe_g112 base       1421ab6  route  +13.5    0        +7.8 4 / 1    0   66,768     g112_spares.rst
txffe_g112_eco trials 1421ab6  place  -733     n/a      n/a  n/a      n/a n/a        g112_eco.rst
txffe_g112_eco        d4102ea  ECO    +13.5    0        +7.8 0        0   66,768     g112_eco.rst
ffe_half release 2.1  9d9573d  route  +6.3     0        +9.3 25 / 3   0   3,621      g112_closing21.rst
txffe release 2.1     9d9573d  route  +14.0    0        +7.6 1 / 1    0   66,681     g112_closing21.rst
ffe_half_g112 2.1     9d9573d  route  +6.3     0        +8.3 45 / 23  0   3,623      g112_closing21.rst
txffe_g112 2.1        9d9573d  route  +13.5    0        +7.8 4 / 1    0   66,768     g112_closing21.rst
txffe_g112_eco 2.1    9d9573d  ECO    +13.5    0        +7.8 0        0   66,768     g112_closing21.rst
ffe_half_lp trials    working  route  +6.3     0        +7.9 n/a      n/a n/a        lp_power.rst
txffe_lp trials       working  route  +13.8    0        +8.8 n/a      n/a n/a        lp_power.rst
ffe_half release 3.0  68399ca  route  +6.3     0        +9.3 25 / 3   0   3,621      lp_closing30.rst
txffe_eco release 3.0 68399ca  ECO    +14.0    0        +7.6 0        0   66,681     lp_closing30.rst
ffe_half_g112 3.0     68399ca  route  +6.3     0        +8.3 45 / 23  0   3,623      lp_closing30.rst
txffe_g112_eco 3.0    68399ca  ECO    +13.5    0        +7.8 0        0   66,768     lp_closing30.rst
ffe_half_lp 3.0       68399ca  route  +9.2     0        +9.8 n/a      0   3,693      lp_closing30.rst
txffe_lp 3.0          68399ca  route  +15.8    0        +5.0 n/a      0   n/a        lp_closing30.rst
txffe_lp SRAM taps    6bdfb90  route  +15.8    0        +6.5 n/a      n/a n/a        lp_closing30.rst
ffe_half release 3.0  1b3f31a  route  +6.3     0        +9.3 25 / 3   0   3,621      lp_closing31.rst
txffe_eco release 3.0 1b3f31a  ECO    +14.0    0        +7.6 0        0   66,681     lp_closing31.rst
ffe_half_g112 3.0     1b3f31a  route  +6.3     0        +8.3 45 / 23  0   3,623      lp_closing31.rst
txffe_g112_eco 3.0    1b3f31a  ECO    +13.5    0        +7.8 0        0   66,768     lp_closing31.rst
ffe_half_lp 3.0       1b3f31a  route  +9.2     0        +9.8 n/a      0   3,693      lp_closing31.rst
txffe_lp 3.0          1b3f31a  route  +15.8    0        +6.5 n/a      0   n/a        lp_closing31.rst
txffe_lp 3.1          789241b  route  +15.8    0        +6.4 n/a      0   n/a        reg_port.rst
txffe_g112_eco 2.2    789241b  route  +13.5    0        +9.4 n/a      0   n/a        reg_port.rst
===================== ======== ====== ======== ======== ==== ======== === ========== =======================
