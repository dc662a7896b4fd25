Top routing
===========

The top was routed five times on the partition's per-corner views. The
layout of commit 9ea1968 is run 5. Slacks are at SS in func mode unless
noted.

==== ======================================= ====== ======= =============== ======== =====
run  change                                  stage  WNS     worst hold      overflow DRC
==== ======================================= ====== ======= =============== ======== =====
1d   top scan chains, tails and port buffers CTS    -130 ps +20.6 ps        n/a      n/a
1    corridor region removed after placement routed +18.4   FF +8.3, shift  45       2
                                                            FF -5.9
2    density 0.40, core_clk pin inset,       routed +18.4   FF +9.2         20       0
     capture inputs' minimum delay 0 in flow
3    density 0.32                            routed +18.4   FF +8.6         0        0
4    as run 3, through make                  routed +19.4   FF +4.9         0        0
5    M8 kept clear of the notch floor, scan  routed +18.4   FF +3.0         0        0
     port buffers of chains 4 and 5 at ports
==== ======================================= ====== ======= =============== ======== =====

The first tree left the trunk buffers outside the corridor, because the
corridor's region acted as a fence for every other cell, and the far
partitions' clock pins arrived 70 to 90 ps late. The region is now removed
once the corridor registers are placed, and the trunk reaches the eight
partition pins within 1.4 ps. The SRAM clock pins first hung straight on the
nearest leaf, with slews up to 270 ps up their pin channels; each now has its
own buffer from the register tree. Global routing overflowed under the SRAM
pin channels, where the placer packed the lane logic, until the placement
density came down to 0.32. The router's two markers at the notch came from
the ``core_clk`` pin touching the notch, which the router treats as metal on
every layer.

The worst setup path is the bus window of ``dac0_data`` at SS (+18.4 ps),
and the worst register path is in the lane precoder at +53.6 ps, so the
precoder split of commit bfb773c holds after routing. The scan output of the
last partition, 269 ps short in the first placement, now has +199 ps.
