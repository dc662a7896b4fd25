112.5 GBd grade: layout at 853 ps
=================================

The grade's two levels were laid out with the approach that the measuring
record chose (``runs/g112_measure.rst``): the partition from release
1.x's netlist in release 1.x's die and core boxes, the top synthesized from
release 1.1's RTL at 853 ps, and setup repair at both levels limited to
threshold voltage swaps, buffer removal and pin swaps. Every other setting
is release 1.x's. The first layout was built from commit d024963 and the second from
134c4bc, and sign-off and the own checks then read the layouts.

Repair
------

In the first layout, setup repair after the clock tree and after global
routing changed only threshold voltages at both levels, where release 1.x's had also sized cells
up and down. The top's repair added 372 buffers, fewer than the 1,336 that it
removed.

=================================== ============== ============= ============== =============
repair, clock tree and global route ``ffe_half``   grade         ``txffe``      grade
=================================== ============== ============= ============== =============
cells up-sized                      1,946          0             2,341          0
cells down-sized                    1,510          0             1,279          0
threshold voltage swaps             8,160          8,303         8,370          12,158
buffers removed, inserted           614, 697       0, 0          1,103, 212     1,336, 372
hold buffers                        547            544           482            566
=================================== ============== ============= ============== =============

Results
-------

Sign-off slacks are the sign-off command's own at each level, with the
top's paths into the partitions timed by the grade partition's views. The
flat figures come from the own checks on sign-off's netlists and parasitics
of both levels. The first layout is the one above; the second has the table
band of the next section, with the top laid out again around it.

=============================================== ============= ============= =============
figure                                          release 1.x   grade, first  grade, second
                                                at 903 ps     layout        layout
=============================================== ============= ============= =============
partition setup, register to register, SS       +46.0 ps      +31.6 ps      +31.0 ps
partition setup, bus at its pins, SS            +6.3 ps       +6.2 ps       +8.2 ps
partition hold, FF                              +9.3 ps       +4.5 ps       +9.2 ps
top setup, SS                                   +14.0 ps      +14.3 ps      +14.3 ps
top setup, register to register, SS             +33.3 ps      +29.4 ps      +28.7 ps
top hold, FF                                    +7.6 ps       +8.7 ps       +7.8 ps
flat setup, SS, func                            +6.2 ps       +6.2 ps       +8.1 ps
flat hold, FF, func                             +7.6 ps       +8.6 ps       +7.8 ps
insertion and skew, SS                          311.0, 44.6   304.5, 31.1   307.7, 24.4
bus against ``fwd_clk``, SS                     -25.6..+38.8  -22.9..+38.8  -25.6..+36.9
lane pair match, SS                             49.7 ps       47.0 ps       50.9 ps
SLVT, partition, top, total                     9.09, 6.30,   13.35, 6.81,  11.01, 8.79,
                                                8.62%         12.26%        10.65%
partition cells, cell area                      24,194,       24,170,       24,293,
                                                3,620.9 um2   3,602.5 um2   3,617.0 um2
top cells, cell area                            38,610,       38,652,       38,354,
                                                5,231.2 um2   5,229.8 um2   5,218.1 um2
partition wire length                           230,355 um    250,870 um    258,778 um
partition power                                 8.51 mW       8.92 mW       9.13 mW
partition global routing overflow, final        3 on 3        100 on 99     19 on 19
=============================================== ============= ============= =============

Release 1.x's figures are those of release 1.1's closing run, and its top
figures are the ECO's. Both levels met every timing target at the first
layout and again at the second, so the grade needed no ECO stage. The
partition's cell area after routing stays under release 1.x's. The
narrowest margins are the top's hold at FF (+7.8 ps, on the scan input of
the capture chain) and the partition's bus at its pins (+8.2 ps).

Partition global routing
------------------------

The first layout of the grade's partition ended global routing 100 tracks
over the adjusted capacity on 99 gcell edges (135 at the first pass),
against release 1.x's 3 on 3. Detailed routing was clean, but the aim is no
overflow. The figure moves a lot from one placement draw to the next: six
draws of the placer's random seed, used only to measure the spread, ended at
7 to 100 tracks, so the first layout was the worst of them.

::

    M3    ...  73.22%   (86 tracks over)
    M5    ...  73.73%   (45 tracks over)
    126 of the 129 overflowing gcell edges are vertical

Of about 1,750 net crossings on the overflowing edges, 1,376 belonged to the
fan-out trees of the table registers, 708 of them to ``u_tables.main_table``
and 668 to ``u_tables.tap_table``. Every output reads both tables, but only
the tap table was held in the band at the middle of the top edge. The band
was 26% full, global placement kept all other cells out of it, and the main
table hung below it in a column at x = 22 to 28 um, down to y = 77 um. Its
trees then ran down the middle of the partition on M3 and M5. In release
1.x's placement the main table had 22 crossings on the congested edges.

The fix puts both tables in the band and sizes the band for their 154 um2 of
registers at the placement density of 0.60, 16 um by 60 rows (259 um2).
Each trial ran from the floorplan to global routing at four threads, draw 1
being the flow's default.

===================================== ======= ============= ========= ========= ==========
trial                                 first   final, draw 1 final,    setup at  wire (um)
                                      pass                  all draws GRT (ps)
===================================== ======= ============= ========= ========= ==========
first layout                          135     100           7-100 (6) +19.7     314,486
tap table band 40 rows                59      39            13-51 (4) +17.8     312,488
both tables, 16 um x 90 rows          93      27            6-46 (3)  +21.4     334,993
both tables, 16 um x 60 rows          50      19            8-19 (6)  +20.1     330,100
both tables, 24 um x 40 rows          46      10            9-20 (4)  +18.6     321,648
both tables, 32 um x 30 rows          104     75            14-92 (4) +10.3     333,231
===================================== ======= ============= ========= ========= ==========

The 16 um by 60 row band has the narrowest spread and the best worst case,
and is the one taken. Its layout, routed to the end, had no violation after
detailed routing. Global routing still ends 19 tracks over on 19 gcell
edges, not 0. The rest is table trees on the two vertical layers and
single tracks above the output band and under the table band. A lower
reserve on M5 (0.15) took the same placement to 1 to 7 tracks, but it lowers
the margin rather than the demand, and was not taken. Columns of outputs
under their own table copies, which would put the table bits on the idle
horizontal layers, were not tried.
